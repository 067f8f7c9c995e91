# Utena-SPM build and checks

TOP := utena_spm
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/utena_spm_func.sdc
SIGNOFF_CONFIG := signoff/utena_spm.toml

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR ?= $(BUILD)/layout
PLACED_NETLIST := $(LAYOUT_DIR)/4_place.v
PLACED_DEF := $(LAYOUT_DIR)/4_place.def

include tools/tools.mk

# Content stamps
# build/ may come back from an earlier session with any dates, so a stage is
# redone only when the hash of its inputs differs from the one stored beside
# its output, or when that output is missing.
content_hash = $(firstword $(shell { echo '$(TOOL_VERSIONS)'; sha256sum $(1) 2>/dev/null; } | sha256sum))
stale = $(if $(and $(wildcard $(1)),$(filter $(2),$(file < $(1).sha256))),,FORCE)

include flow/layout.mk
include flow/census.mk
include flow/handoff.mk
include scripts/scan.mk
include scripts/phy_ports.mk
include scripts/estimate.mk
include flow/metal_eco.mk

.PHONY: all ci check-tools model-check four-state dpc-builds bumps check-keepouts phy-ir synth equiv early early-synth bench phy-views phy-ports signoff release FORCE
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
simulation_files := tb/slink_phy_feed_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  views/fakeram7_256x256_model.sv views/slink_phy_model.sv \
  $(filter-out rtl/slink_phy.sv,$(RTL))

# Four-state run: no control output is unknown after each reset
four-state:
	mkdir -p $(BUILD)/four_state
	printf '%s\n' $(simulation_files) tb/four_state_tb.sv > $(BUILD)/four_state/files.f
	$(call four_state,$(BUILD)/four_state/files.f,$(BUILD)/four_state/run.log)
	tail -n 1 $(BUILD)/four_state/run.log

# Latency and rate of builds at DISP_PER_CYCLE 2 and 8
dpc-builds:
	SIMULATION_FILES="$(simulation_files)" scripts/dpc_builds.sh

# PHY keep-outs on the routed layout
# The check must first reject the bad case before its verdict counts.
check-keepouts: $(LAYOUT_DIR)/6_final.def
	! python3 scripts/check_keepouts.py tests/cases/keepout_bad.def > /dev/null
	python3 scripts/check_keepouts.py $<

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

# Static drop at the PHY supply pins, from the drop run's files
# The check must first reject a damaged copy of those files.
SIGNOFF_OUT := $(BUILD)/signoff/full
DROP_CONFIG := signoff/utena_spm_drop.toml
DROP_OUT := $(BUILD)/signoff/drop
phy_ir_dir := $(BUILD)/phy_ir

phy-ir:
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

# The whole sign-off: the layout to GDS, the command itself, the drop with
# each SRAM at the specification's 3 mW in a run of its own (with the bench
# and placement, whose figures the locked goals need), then the
# project's own checks of what the command does not measure. The release run
# is the same with the release bars, under which nothing may be open. The
# drop run takes no release bars, since sign-off refuses them on a run of
# chosen checks.
signoff:
	$(MAKE) synth finish gds bumps phy-views
	signoff run $(SIGNOFF_CONFIG) -j 12 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	signoff run $(DROP_CONFIG) --only lock,bench,placement,power,ir,goals -j 12 --out $(DROP_OUT)
	$(MAKE) check-keepouts metrics sram-power sram-gates scan-shift phy-ir phy-ports four-state dpc-builds handoff

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Continuous integration
ci:
	$(MAKE) check-tools
	$(MAKE) model-check
	$(MAKE) synth
	$(MAKE) bench
	$(MAKE) dpc-builds
	$(MAKE) four-state
	$(MAKE) sram-gates
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

FORCE:
