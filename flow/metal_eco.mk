# Metal-only change of release 1.3 on the base layout
#
# The top Makefile does not include this file. The change of release 1.3 is
# part of rtl/ and is laid out with the rest. These rules, and the scripts
# they call, build it as a metal-only change on the release 1.3 base with the
# Makefile of commit 48693ae (make eco-layout there).

# Change derivation
# The spare cells to build and the base pins to reconnect, from the routed base
# and the synthesized change. ECO_BASE and ECO_PATCHED may name other netlists.
ECO_BASE ?= $(BASE_LAYOUT_DIR)/6_final.v
ECO_PATCHED ?= $(ECO_SYNTH_NETLIST)
ECO_CHANGE := $(ECO_DIR)/change.json
eco_change_hash = $(call content_hash,$(ECO_BASE) $(ECO_PATCHED) scripts/eco_diff.py flow/settings.tcl)

.PHONY: eco-diff eco-diff-bad

eco-diff: $(ECO_CHANGE)

$(ECO_CHANGE): $(call stale,$(ECO_CHANGE),$(eco_change_hash)) $(ECO_PATCHED)
	mkdir -p $(ECO_DIR)
	rm -f $@ $@.sha256
	python3 scripts/eco_diff.py $(ECO_BASE) $(ECO_PATCHED) $@
	echo $(eco_change_hash) > $@.sha256

# Each damaged copy of the change must fail the self-check, one at a read path
# that random patterns do not reach and one in a gate that they do.
eco-diff-bad: $(ECO_CHANGE)
	for damage in unhooked swapped; do \
	  python3 tests/cases/eco_change_damage.py $$damage $(ECO_CHANGE) $(ECO_DIR)/change_$$damage.json || exit 1; \
	  if python3 scripts/eco_diff.py --check $(ECO_BASE) $(ECO_PATCHED) $(ECO_DIR)/change_$$damage.json > $(ECO_DIR)/check_$$damage.log 2>&1; then \
	    echo "the $$damage change passed the self-check"; exit 1; \
	  fi; \
	  grep -q 'self-check failed' $(ECO_DIR)/check_$$damage.log || { cat $(ECO_DIR)/check_$$damage.log; exit 1; }; \
	  grep 'self-check failed' $(ECO_DIR)/check_$$damage.log; \
	done

# ECO layout
# The change is built from spares on the routed base and routed, then timed by
# sign-off on its own extraction, and repaired on that extraction with spares
# alone before the final database is written.
BASE_LAYOUT_DIR := $(BUILD)/layout
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_TIMING_OUT := $(BUILD)/signoff/eco_timing
ECO_CONFIG := signoff/utena_spm_eco.toml
ECO_SDC := constraints/utena_spm_eco.sdc
eco_layout_env = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PHY_FAST_LIB=$(PHY_FAST_LIB) \
  ECO_START_DB=$(BASE_LAYOUT_DIR)/6_final.odb ECO_CHANGE=$(ECO_CHANGE) ECO_SDC=$(ECO_SDC) ECO_TIMING_OUT=$(ECO_TIMING_OUT)

# $(call eco_stage,NAME,COMMAND,INPUTS): runs COMMAND unless the hash of the
# inputs matches the one stored beside the target
define eco_stage
@hash='$(call content_hash,$(3))'; \
if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$hash" ]; then echo "$(1): up to date"; exit 0; fi; \
mkdir -p $(ECO_LAYOUT_DIR)/logs; rm -f $@.sha256; \
echo "$(1): log in $(ECO_LAYOUT_DIR)/logs/$(1).log"; \
$(2) > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
echo "$$hash" > $@.sha256
endef

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds

eco_route_inputs = $(BASE_LAYOUT_DIR)/6_final.odb $(BASE_LAYOUT_DIR)/6_final.spef $(ECO_CHANGE) $(ECO_SDC) $(LAYOUT_SDC_FILES) \
  flow/metal_eco.tcl flow/metal_eco_procs.tcl flow/settings.tcl scripts/eco_change_tcl.py
$(ECO_LAYOUT_DIR)/6_1_route.odb: $(BASE_LAYOUT_DIR)/6_final.odb $(ECO_CHANGE) FORCE
	$(call eco_stage,metal_eco,$(eco_layout_env) $(PNR) $(PNR_FLAGS) flow/metal_eco.tcl,$(eco_route_inputs))

# Sign-off's timing of the first routed layout, for its parasitics
eco_timing_inputs = $(ECO_LAYOUT_DIR)/6_1_route.odb $(ECO_LAYOUT_DIR)/6_final.def $(ECO_CONFIG) $(wildcard signoff/*.toml) $(ECO_SDC)
$(ECO_TIMING_OUT)/report.json: $(ECO_LAYOUT_DIR)/6_1_route.odb FORCE
	$(call eco_stage,eco_timing,signoff run $(ECO_CONFIG) --only timing -j 8 --out $(ECO_TIMING_OUT),$(eco_timing_inputs))

eco_repair_inputs = $(ECO_LAYOUT_DIR)/6_1_route.odb $(ECO_TIMING_OUT)/parasitics/SS.spef $(ECO_TIMING_OUT)/parasitics/FF.spef \
  flow/metal_eco_repair.tcl flow/metal_eco_procs.tcl flow/settings.tcl $(ECO_SDC)
$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_TIMING_OUT)/report.json FORCE
	$(call eco_stage,metal_eco_repair,$(eco_layout_env) $(PNR) $(PNR_FLAGS) flow/metal_eco_repair.tcl,$(eco_repair_inputs))

eco_gds_inputs = $(ECO_LAYOUT_DIR)/6_final.def flow/gds.py $(layout_lefs) $(layout_cell_gds) $(layout_lyt)
$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.odb FORCE
	$(call eco_stage,eco_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT_DIR)/6_final.def --lyt $(layout_lyt) \
	  --lef $(layout_lefs) --gds $(layout_cell_gds) --black-box fakeram7_256x256 slink_phy \
	  --routing-layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 --top $(TOP) \
	  --report $(ECO_LAYOUT_DIR)/reports/gds.rpt --output $@,$(eco_gds_inputs))

# Picture of the change for the documents: the rerouted nets and the spares
# taken, over the placed cells
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/6_final.odb
	@$(layout_env) LAYOUT_DIR=$(ECO_LAYOUT_DIR) PICTURE_DEF=$(ECO_LAYOUT_DIR)/6_final.def PICTURE_PNG=$(ECO_LAYOUT_DIR)/eco.png \
	  ECO_REPORT=$(ECO_LAYOUT_DIR)/reports/metal_eco.rpt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_LAYOUT_DIR)/logs/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/eco_picture.log; exit 1; }
	convert $(ECO_LAYOUT_DIR)/eco.png -resize 800x doc/images/eco.png
