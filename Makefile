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
# default, with the source copy that carries the bench change (make
# eco-source); the derivative and the speed grade set their own.
LAYOUT_DIR ?= $(BUILD)/layout
SIGNOFF_CONFIG ?= signoff/utena_spm.toml
DROP_CONFIG ?= signoff/utena_spm_drop.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/full
DROP_OUT ?= $(BUILD)/signoff/drop
DESIGN_FILE ?= $(ECO_DESIGN)
RTL_DIR ?= $(ECO_SRC)/rtl
TB_DIR ?= $(ECO_SRC)/tb
DPC_LATENCY_PLUSARGS ?= $$(sed -n 's/^+test=latency //p' $(eco_bench_tests))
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
include flow/sources.mk
include flow/floorplan_drop.mk
include flow/wide.mk
include flow/fast.mk
include scripts/fault_runs.mk

.PHONY: all ci check-tools model-check four-state dpc-builds bumps check-keepouts phy-ir synth equiv early early-synth \
  bench phy-views phy-ports layout-checks handoff signoff release FORCE
.DEFAULT_GOAL := all

all: synth

# Synthesis
synth_inputs := $(RTL) $(FUNC_SDC) constraints/utena_spm_period.sdc design.json tools/synth.tcl views/slink_phy_ss.lib views/slink_phy.lef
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
# it exists, else the synthesized one. A derivative names its own sources,
# synthesis and folder.
EQUIV_RTL ?= $(simulation_rtl)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_DIR ?= $(BUILD)/equiv
equiv_synth_netlist = $(EQUIV_SYNTH_DIR)/$(TOP).v
EQUIV_PLACED ?= $(PLACED_NETLIST)
equiv_netlist = $(if $(wildcard $(EQUIV_PLACED)),$(EQUIV_PLACED),$(equiv_synth_netlist))
equiv_hash = $(call content_hash,$(equiv_netlist) $(EQUIV_RTL) $(equiv_synth_netlist) tools/tools.mk tools/equivalence.yaml tools/strip_ports.py)

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(call stale,$(EQUIV_DIR)/passed,$(equiv_hash)) | $(equiv_netlist) $(equiv_synth_netlist)
	rm -f $@ $@.sha256
	mkdir -p $(EQUIV_DIR)
	$(call prove_equivalence,$(realpath $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR))/run,$(equiv_netlist),$(EQUIV_SYNTH_DIR)/stages,$(EQUIV_RTL))
	echo $(equiv_netlist) > $@
	echo $(equiv_hash) > $@.sha256

# Synthesized netlists against their sources
# Sign-off's own comparison of a synthesized netlist with its sources leaves
# some points of the cost array's sums to random cycles. The synthesized
# netlists of the base and the speed grade are proved equal to their sources
# in full here, each in a folder of its own.
.PHONY: equiv-synth
equiv-synth:
	$(MAKE) equiv EQUIV_PLACED= EQUIV_DIR=$(BUILD)/equiv_synth
	$(MAKE) equiv EQUIV_PLACED= EQUIV_DIR=$(FAST_DIR)/equiv_synth DESIGN_FILE=$(FAST_DESIGN) EQUIV_SYNTH_DIR=$(FAST_SYNTH_DIR)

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
# The patched copy's run also reads STATUS after each reset. It must first fail
# each bad copy of those sources in FOUR_STATE_BAD with the errors listed
# beside it, before its own verdict counts.
four_state_dir = $(CHECK_DIR)/four_state
FOUR_STATE_BAD ?= $(if $(filter $(ECO_SRC)/rtl,$(RTL_DIR)),$(sort $(wildcard tests/cases/four_state_bad_*.patch)))

four-state:
	rm -rf $(four_state_dir)
	mkdir -p $(four_state_dir)
	@for bad in $(FOUR_STATE_BAD); do \
	  copy=$(four_state_dir)/$$(basename $$bad .patch); \
	  mkdir -p $$copy; \
	  cp -r $(RTL_DIR) $(TB_DIR) $$copy/; \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -d $$copy -i $(CURDIR)/$$bad > $$copy/patch.log 2>&1 \
	    || { cat $$copy/patch.log; echo "$$bad does not apply"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $$copy/patch.log; then cat $$copy/patch.log; echo "$$bad applies only with an offset"; exit 1; fi; \
	  printf '%s\n' $(simulation_files) $(TB_DIR)/four_state_tb.sv \
	    | sed "s|^$(RTL_DIR)/|$$copy/rtl/|; s|^$(TB_DIR)/|$$copy/tb/|" > $$copy/files.f; \
	  $(call four_state_run,$$copy/files.f,$$copy/run.log); \
	  if grep -qx 'FOUR-STATE PASS' $$copy/run.log; then echo "the four-state run passed $$bad"; exit 1; fi; \
	  test -s $${bad%.patch}.misses || { echo "$${bad%.patch}.misses is missing or empty"; exit 1; }; \
	  while read -r miss; do \
	    grep -qF -- "$$miss" $$copy/run.log || { tail -n 5 $$copy/run.log; echo "the four-state run missed in $$bad: $$miss"; exit 1; }; \
	  done < $${bad%.patch}.misses; \
	  echo "$$bad: $$(tail -n 1 $$copy/run.log)"; \
	done
	printf '%s\n' $(simulation_files) $(TB_DIR)/four_state_tb.sv > $(four_state_dir)/files.f
	$(call four_state,$(four_state_dir)/files.f,$(four_state_dir)/run.log)
	tail -n 1 $(four_state_dir)/run.log

# Latency and rate of builds at DISP_PER_CYCLE 2 and 8
dpc-builds:
	SIMULATION_FILES="$(simulation_files)" DPC_DIR=$(CHECK_DIR)/dpc DPC_TOP=$(RTL_DIR)/utena_spm.sv \
	  DPC_BENCH=$(TB_DIR)/utena_spm_tb.sv DPC_DESIGN=$(DESIGN_FILE) LATENCY_PLUSARGS="$(DPC_LATENCY_PLUSARGS)" \
	  scripts/dpc_builds.sh

# PHY keep-outs on the routed layout
# The check must first reject the bad case before its verdict counts.
check-keepouts:
	$(call need,$(LAYOUT_DIR)/6_final.def)
	! python3 scripts/check_keepouts.py tests/cases/keepout_bad.def > /dev/null
	python3 scripts/check_keepouts.py $(LAYOUT_DIR)/6_final.def

# Bump feed points of the power grid, from the final layout
# Each layout has a bump file of its own, and the script refuses to write
# over one that was made for another outline.
BUMPS_FILE ?= signoff/bumps.toml

bumps: $(LAYOUT_DIR)/6_final.def
	python3 scripts/bump_sources.py $< $(BUMPS_FILE)

# Sign-off
EARLY_OUT ?= $(BUILD)/signoff/early

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

bench: $(ECO_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/bench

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

# The project's own checks of what sign-off does not measure, on one layout
layout-checks:
	$(MAKE) check-keepouts metrics census sram-power sram-gates scan-shift scan-timing phy-ir phy-ports four-state dpc-builds \
	  handoff-views

# The release's hand-off views are the base's
handoff:
	$(MAKE) handoff-views

# Released layouts
# The base, the derivative and the speed grade must rebuild exactly as the
# layouts that were signed off for the release. Their final DEF and netlist
# are held to the hashes of those layouts, and the check must first reject a
# copy of the netlist with one line added.
BASE_LAYOUT_DIR := $(BUILD)/layout
RELEASED_HASHES := signoff/released_layouts.sha256
released_dir = $(BUILD)/released

# $(call check_released,NAME,LAYOUT_DIR)
define check_released
@mkdir -p $(released_dir)
@grep -F '  $(2)/6_final.' $(RELEASED_HASHES) > $(released_dir)/$(1).sha256 \
  && [ $$(wc -l < $(released_dir)/$(1).sha256) -eq 2 ] || { echo "$(RELEASED_HASHES) holds no DEF and netlist of $(2)"; exit 1; }
@cp $(2)/6_final.v $(released_dir)/$(1)_changed.v && echo '// changed' >> $(released_dir)/$(1)_changed.v
@sed 's|  $(2)/6_final.v$$|  $(released_dir)/$(1)_changed.v|' $(released_dir)/$(1).sha256 > $(released_dir)/$(1)_changed.sha256
@if sha256sum --quiet --strict -c $(released_dir)/$(1)_changed.sha256 > /dev/null 2>&1; then \
  echo "the hash check passed a changed netlist of $(1)"; exit 1; fi
@echo "the hash check rejects a changed netlist of $(1)"
@sha256sum --strict -c $(released_dir)/$(1).sha256 || { echo "$(1) no longer rebuilds as released"; exit 1; }
endef

.PHONY: released-base released-wide released-fast

released-base: $(BASE_LAYOUT_DIR)/6_final.odb
	$(call check_released,base,$(BASE_LAYOUT_DIR))

released-wide: $(WIDE_LAYOUT_DIR)/6_final.odb
	$(call check_released,wide,$(WIDE_LAYOUT_DIR))

released-fast: $(FAST_LAYOUT_DIR)/6_final.odb
	$(call check_released,fast,$(FAST_LAYOUT_DIR))

# The whole sign-off
# The base, the derivative and the speed grade are built to GDS and held to
# their released hashes. Each layout then has its whole sign-off and its drop
# run at the specification's condition, with each SRAM at 3 mW (with the
# bench and placement, whose figures the locked goals need). make runs these
# six runs two at a time, each as soon as its layout stands, and goes on
# past a failed one. A whole run of the derivative takes up to 16 GB, and
# three runs side by side ran out of memory on a 47 GB machine. Then the
# project's checks run on each layout. Every step runs to its end, each run's
# and each layout's verdict is printed, and make fails at the end if any of
# them failed. The release run adds the release bars to the main runs, under
# which nothing may be open. The drop runs take no release bars, since
# sign-off refuses them on a run of chosen checks.
drop_checks := --only lock,bench,placement,power,ir,goals
SIGNOFF_JOBS ?= 5
signoff_logs = $(BUILD)/signoff/logs
signoff_runs := base-signoff-run base-drop-run wide-signoff-run wide-drop-run fast-signoff-run fast-drop-run
check_layouts := base wide fast

# $(call signoff_run,NAME,CONFIG,OUT,FLAGS): one run with its log in
# $(signoff_logs), its verdict line printed
define signoff_run
@mkdir -p $(signoff_logs)
@rm -f $(signoff_logs)/$(1).log
@echo "$(1): started, log in $(signoff_logs)/$(1).log"
@signoff run $(2) -j $(SIGNOFF_JOBS) --out $(3) $(4) > $(signoff_logs)/$(1).log 2>&1; status=$$?; \
  grep -E '^ *FAIL' $(signoff_logs)/$(1).log | sed 's/^/$(1): /'; \
  echo "$(1): $$(tail -n 1 $(signoff_logs)/$(1).log) (exit $$status)"; exit $$status
endef

# The layouts' checks run side by side, each in a make of its own with its
# log in $(BUILD)/checks, since the checks of one layout share folders.
checks_logs = $(BUILD)/checks

signoff:
	$(MAKE) synth eco-source fast-synth phy-views
	$(MAKE) equiv-synth
	@mkdir -p $(checks_logs) $(signoff_logs)
	@rm -f $(signoff_logs)/runs.log $(checks_logs)/*.log
	@status=0; \
	$(MAKE) -k -j 2 $(signoff_runs) > $(signoff_logs)/runs.log 2>&1 || status=1; \
	cat $(signoff_logs)/runs.log; \
	pids=; for name in $(check_layouts); do \
	  $(MAKE) $$name-checks > $(checks_logs)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(check_layouts); do echo "== $$name layout checks"; cat $(checks_logs)/$$name.log; done; \
	echo "== verdicts"; \
	for run in $(signoff_runs); do \
	  if [ -s $(signoff_logs)/$$run.log ]; then echo "$$run: $$(tail -n 1 $(signoff_logs)/$$run.log)"; \
	  else echo "$$run: did not run"; status=1; fi; \
	done; \
	for name in $(check_layouts); do \
	  if grep -q 'layout checks passed$$' $(checks_logs)/$$name.log; then echo "$$name layout checks: passed"; \
	  else echo "$$name layout checks: failed"; status=1; fi; \
	done; \
	exit $$status

# Each layout's checks, ending in one line that says they passed
.PHONY: base-checks wide-checks fast-checks
base-checks:
	$(MAKE) layout-checks
	@echo "base layout checks passed"

wide-checks:
	$(MAKE) wide-layout-checks
	@echo "wide layout checks passed"

fast-checks:
	$(MAKE) fast-layout-checks
	@echo "fast layout checks passed"

.PHONY: signoff-runs released-layout released-wide-layout released-fast-layout $(signoff_runs)

signoff-runs: $(signoff_runs)

released-layout:
	$(MAKE) finish gds bumps
	$(MAKE) released-base

released-wide-layout:
	$(MAKE) wide-layout
	$(MAKE) released-wide

released-fast-layout:
	$(MAKE) fast-layout
	$(MAKE) released-fast

base-signoff-run: released-layout
	$(call signoff_run,$@,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS))

base-drop-run: released-layout
	$(call signoff_run,$@,$(DROP_CONFIG),$(DROP_OUT),$(drop_checks))

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Continuous integration
ci:
	$(MAKE) check-tools
	$(MAKE) model-check
	$(MAKE) synth eco-source
	$(MAKE) bench
	$(MAKE) fault-runs
	$(MAKE) dpc-builds
	$(MAKE) four-state
	$(MAKE) sram-gates
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) fast-synth
	$(MAKE) -j 2 wide-ci fast-ci

FORCE:
