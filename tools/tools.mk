# Team tools and the command lines of each step

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# The team tools and the open ones come with the machine and cannot be
# installed by CI, so a missing one stops the run at once.
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done

# Versions go into the content hashes of the stages they run
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -n 1; done)

# Synthesis
# $(call synthesize,OUT_DIR,SDC,SOURCES)
# An SDC line that fails is only a warning here (SDC-002), so the run is
# failed on it and its netlist removed.
define synthesize
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
if grep -F '[SDC-002]' $(1)/synth.log; then rm -f $(1)/$(TOP).v; exit 1; fi
endef

# Place and route
PNR_FLAGS := -no_init -no_splash -threads 8 -exit

# Equivalence
asap7_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libraries = $(sort $(wildcard $(asap7_lib_dir)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(asap7_lib_dir)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(asap7_lib_dir)/fakeram7_256x256.lib \
  $(abspath views/slink_phy_ss.lib)
equiv_template := tools/equivalence.yaml

# $(call prove_equivalence,RUN_DIR,NETLIST,STAGES_DIR,SOURCES)
# The run folder must be a real path with the inputs one level down, and the
# scan outputs leave both designs because the RTL ties them low.
define prove_equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(equiv_libraries)) --remove-port scan_out \
  --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(4) > $(1)/reference.log 2>&1 \
  || { tail -n 20 $(1)/reference.log; exit 1; }
python3 tools/strip_ports.py $(2) $(1)/inputs/netlist.v $(TOP) scan_out
cp -r $(3) $(1)/inputs/stages
sed -e "s|@LIBERTY@|$(foreach lib,$(equiv_libraries),'$(lib)',)|; s|,\]|]|" \
  -e "s|@GOLDEN_X@|$$(grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.findings && echo dont_care || echo free)|" \
  $(equiv_template) > $(1)/job.yaml
cd $(1) && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || { tail -n 20 equivalence.log; exit 1; }
tail -n 1 $(1)/equivalence.log
endef

# Four-state simulation
# $(call four_state,FILE_LIST,LOG)
define four_state
$(SIM) sim -f $(1) --top four_state_tb --seed 1 > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
grep -qx 'FOUR-STATE PASS' $(2) || { tail -n 20 $(2); exit 1; }
endef

# The same run of a bad copy, one shell command whose verdict the caller reads
# from the log
# $(call four_state_run,FILE_LIST,LOG)
four_state_run = $(SIM) sim -f $(1) --top four_state_tb --seed 1 > $(2) 2>&1

# Scan shift of a netlist on the kit's cell models, without their timing
# $(call scan_shift,FILE_LIST,INCLUDE_DIR,LOG)
define scan_shift
$(SIM) sim -f $(1) +incdir+$(2) --top scan_shift_tb --seed 1 -nospecify --threads 4 > $(3) 2>&1
endef

# Workload run of the bench on the RTL, one shell command
# $(call workload_run,FILE_LIST,PLUSARGS,LOG)
# The bench sets no time unit, and without one its clock's sub-nanosecond
# delays round to zero and the run never leaves time 0.
workload_run = $(SIM) sim -f $(1) --top utena_spm_tb --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1

# Hand-off timing models
HANDOFF_TIMING_HOOK := tools/handoff_timing.tcl
