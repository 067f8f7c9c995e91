# Utena-SPM build and checks

TOP := utena_spm
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/utena_spm_func.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Layout under check
# The project's checks take the layout, its sign-off runs, its design file
# and its sources from these, and write under CHECK_DIR. The base is the
# default; make signoff runs the checks again with the ECO's (eco_checks).
LAYOUT_DIR ?= $(BUILD)/layout
SIGNOFF_CONFIG ?= signoff/utena_spm.toml
DROP_CONFIG ?= signoff/utena_spm_drop.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/full
DROP_OUT ?= $(BUILD)/signoff/drop
DESIGN_FILE ?= design.json
RTL_DIR ?= rtl
TB_DIR ?= tb
CHECK_DIR ?= $(BUILD)
PLACED_NETLIST := $(LAYOUT_DIR)/4_place.v
PLACED_DEF := $(LAYOUT_DIR)/4_place.def

include tools/tools.mk

# Content stamps
# build/ may come back from an earlier session with any dates, so a stage is
# redone only when the hash of its inputs differs from the one stored beside
# its output, or when that output is missing.
content_hash = $(firstword $(shell { echo '$(TOOL_VERSIONS)'; sha256sum $(1) 2>/dev/null; } | sha256sum))
stale = $(if $(and $(wildcard $(1)),$(filter $(2),$(file < $(1).sha256))),,FORCE)

# Files that a check reads
# A check never rebuilds a layout or reruns sign-off, so that it reads what
# sign-off judged, and a missing file fails it.
need = @for file in $(1); do [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; done

include flow/layout.mk
include flow/census.mk
include flow/handoff.mk
include scripts/scan.mk
include scripts/phy_ports.mk
include scripts/estimate.mk
include flow/metal_eco.mk
include scripts/layer_compare.mk

.PHONY: all ci check-tools model-check four-state dpc-builds bumps check-keepouts phy-ir synth equiv early early-synth \
  bench eco-signoff-bench phy-views phy-ports layout-checks eco-layout-checks handoff signoff release FORCE
.DEFAULT_GOAL := all

all: synth

# Synthesis
synth_inputs := $(RTL) $(FUNC_SDC) design.json tools/synth.tcl views/slink_phy_ss.lib views/slink_phy.lef
synth_hash := $(call content_hash,$(synth_inputs))

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_NETLIST): $(call stale,$(SYNTH_NETLIST),$(synth_hash))
	rm -rf $@ $@.sha256 $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL))
	echo $(synth_hash) > $@.sha256

# Equivalence
# The last netlist of the flow is proved against the RTL: the placed one once
# it exists, else the synthesized one.
equiv_netlist = $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))
equiv_dir := $(BUILD)/equiv
equiv_hash = $(call content_hash,$(equiv_netlist) $(RTL) $(SYNTH_NETLIST) tools/tools.mk tools/equivalence.yaml tools/strip_ports.py)

equiv: $(equiv_dir)/passed

$(equiv_dir)/passed: $(call stale,$(equiv_dir)/passed,$(equiv_hash)) | $(equiv_netlist) $(SYNTH_NETLIST)
	rm -f $@ $@.sha256
	$(call prove_equivalence,$(realpath $(BUILD))/equiv/run,$(equiv_netlist),$(SYNTH_DIR)/stages,$(RTL))
	echo $(equiv_netlist) > $@
	echo $(equiv_hash) > $@.sha256

# Reference model self-check, including every committed case against the model
model-check:
	python3 model/test_model.py

# Sources of the project's own simulations
# The PHY stub gives way to the PHY model, and the kit's clock gate to its
# function, since these runs take no cells from the libraries.
simulation_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
simulation_files = $(TB_DIR)/slink_phy_feed_pkg.sv $(TB_DIR)/cells/ICGx1_ASAP7_75t_L.sv \
  views/fakeram7_256x256_model.sv views/slink_phy_model.sv \
  $(filter-out $(RTL_DIR)/slink_phy.sv,$(simulation_rtl))

# Four-state run: no control output is unknown after each reset
four_state_dir = $(CHECK_DIR)/four_state

four-state:
	rm -rf $(four_state_dir)
	mkdir -p $(four_state_dir)
	printf '%s\n' $(simulation_files) $(TB_DIR)/four_state_tb.sv > $(four_state_dir)/files.f
	$(call four_state,$(four_state_dir)/files.f,$(four_state_dir)/run.log)
	tail -n 1 $(four_state_dir)/run.log

# Latency and rate of builds at DISP_PER_CYCLE 2 and 8
dpc-builds:
	SIMULATION_FILES="$(simulation_files)" DPC_DIR=$(CHECK_DIR)/dpc DPC_TOP=$(RTL_DIR)/utena_spm.sv \
	  DPC_BENCH=$(TB_DIR)/utena_spm_tb.sv LATENCY_PLUSARGS="$(DPC_LATENCY_PLUSARGS)" scripts/dpc_builds.sh

# PHY keep-outs on the routed layout
# The check must first reject the bad case before its verdict counts.
check-keepouts:
	$(call need,$(LAYOUT_DIR)/6_final.def)
	! python3 scripts/check_keepouts.py tests/cases/keepout_bad.def > /dev/null
	python3 scripts/check_keepouts.py $(LAYOUT_DIR)/6_final.def

# Bump feed points of the power grid, from the final layout
bumps: $(LAYOUT_DIR)/6_final.def
	python3 scripts/bump_sources.py $< signoff/bumps.toml

# Sign-off
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/bench

# Sign-off's bench checks on the patched copy, with its own design file
eco-signoff-bench:
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco_bench

# Static drop at the PHY supply pins, from the drop run's files
# The check must first reject a damaged copy of those files.
phy_ir_dir = $(CHECK_DIR)/phy_ir

phy-ir:
	$(call need,$(LAYOUT_DIR)/6_final.def)
	@rm -rf $(phy_ir_dir)
	@mkdir -p $(phy_ir_dir)
	@python3 scripts/phy_ir.py damage $(DROP_OUT) $(phy_ir_dir)/damaged
	@if python3 scripts/phy_ir.py check $(phy_ir_dir)/damaged $(LAYOUT_DIR)/6_final.def \
	  > $(phy_ir_dir)/damaged.log; then echo "phy_ir passed the damaged files"; exit 1; fi
	@grep -q "VDD: drop .* is over" $(phy_ir_dir)/damaged.log && grep -q "no power in" $(phy_ir_dir)/damaged.log \
	  || { cat $(phy_ir_dir)/damaged.log; echo "phy_ir missed a fault of the damaged files"; exit 1; }
	@echo "phy_ir rejects the damaged files"
	@python3 scripts/phy_ir.py check $(DROP_OUT) $(LAYOUT_DIR)/6_final.def > $(phy_ir_dir)/phy_ir.rpt; \
	  status=$$?; cat $(phy_ir_dir)/phy_ir.rpt; exit $$status

# PHY views, written again for sign-off to compare with the committed ones
phy-views:
	rm -rf $(BUILD)/phy_views
	mkdir -p $(BUILD)/phy_views
	python3 scripts/make_phy_views.py $(BUILD)/phy_views

# ECO layout and its runs
# Every sign-off run empties its folder first, so each has one of its own.
# The timing run is made by the ECO stage on its first routed layout.
ECO_DROP_CONFIG := signoff/utena_spm_eco_drop.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
ECO_DROP_OUT := $(BUILD)/signoff/eco_drop

# The ECO's checks simulate the patched copy. The census takes its hold
# buffers by stage from the base, whose stages the ECO layout keeps.
eco_checks = LAYOUT_DIR=$(ECO_LAYOUT_DIR) SIGNOFF_CONFIG=$(ECO_CONFIG) DROP_CONFIG=$(ECO_DROP_CONFIG) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) DROP_OUT=$(ECO_DROP_OUT) DESIGN_FILE=$(ECO_DESIGN) \
  RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb CHECK_DIR=$(ECO_DIR) \
  DPC_LATENCY_PLUSARGS="$$(sed -n 's/^+test=latency //p' $(eco_bench_tests))" CENSUS_STAGES=$(BUILD)/layout

# The project's own checks of what sign-off does not measure, on one layout
layout-checks:
	$(MAKE) check-keepouts metrics census sram-power sram-gates scan-shift phy-ir phy-ports four-state dpc-builds handoff-views

# The same checks on the ECO layout
eco-layout-checks:
	$(MAKE) layout-checks $(eco_checks)

# The release's hand-off views are the ECO layout's
handoff:
	$(MAKE) handoff-views $(eco_checks)

# The whole sign-off
# The base is built to GDS and signed off, then its drop run with each SRAM
# at the specification's 3 mW (with the bench and placement, whose figures
# the locked goals need). The ECO layout follows with the same two runs.
# Then the project's checks run on each layout, and the two GDS are compared
# layer by layer. The release run adds the release bars to the main runs,
# under which nothing may be open. The drop runs take no release bars, since
# sign-off refuses them on a run of chosen checks.
drop_checks := --only lock,bench,placement,power,ir,goals

signoff:
	$(MAKE) synth finish gds bumps phy-views
	signoff run $(SIGNOFF_CONFIG) -j 12 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	signoff run $(DROP_CONFIG) $(drop_checks) -j 12 --out $(DROP_OUT)

	$(MAKE) eco-layout
	signoff run $(ECO_CONFIG) -j 12 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	signoff run $(ECO_DROP_CONFIG) $(drop_checks) -j 12 --out $(ECO_DROP_OUT)

	$(MAKE) layout-checks
	$(MAKE) eco-layout-checks
	$(MAKE) layer-compare

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Continuous integration
ci:
	$(MAKE) check-tools
	$(MAKE) model-check
	$(MAKE) synth
	$(MAKE) bench
	$(MAKE) eco-source eco-synth
	$(MAKE) eco-signoff-bench
	$(MAKE) dpc-builds
	$(MAKE) four-state
	$(MAKE) sram-gates
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

FORCE:
