# Speed grade at 1.125 GHz, included by the top Makefile
#
# utena_spm_fast takes the source copy (make eco-source) into the base's
# outline at an 889 ps core clock. Its constraints set the period and read
# the base's, its design file is the copy's at that period, and its settings
# file is read after the base's. Synthesis, layout, sign-off runs and checks each have a folder of
# their own. The PHY inputs are held to sign-off's own bars, 0 ps of setup
# at SS and of hold at FF, since the window between them is 52 ps narrower
# than at 941 ps.

FAST_DIR := $(BUILD)/fast
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_FUNC_SDC := constraints/utena_spm_fast_func.sdc
FAST_FLOW_SDC := constraints/utena_spm_fast_flow.sdc
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_LAYOUT_DIR := $(FAST_DIR)/layout
FAST_SETTINGS := flow/settings_fast.tcl
FAST_CONFIG := signoff/utena_spm_fast.toml
FAST_DROP_CONFIG := signoff/utena_spm_fast_drop.toml
FAST_BUMPS := signoff/bumps.toml
FAST_SIGNOFF_OUT := $(BUILD)/signoff/fast
FAST_DROP_OUT := $(BUILD)/signoff/fast_drop
FAST_EARLY_OUT := $(BUILD)/signoff/fast_early
fast_sdc_files := $(FAST_FLOW_SDC) constraints/utena_spm_flow.sdc constraints/utena_spm_func.sdc constraints/utena_spm_period.sdc

fast_layout = LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_SETTINGS=$(FAST_SETTINGS) LAYOUT_NETLIST=$(FAST_SYNTH_NETLIST) \
  FLOORPLAN_BAD_MISSES=tests/cases/floorplan_fast_bad.misses \
  LAYOUT_SDC=$(FAST_FLOW_SDC) LAYOUT_SDC_FILES="$(fast_sdc_files)"
fast_checks = $(fast_layout) SIGNOFF_CONFIG=$(FAST_CONFIG) DROP_CONFIG=$(FAST_DROP_CONFIG) \
  SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) DROP_OUT=$(FAST_DROP_OUT) EARLY_OUT=$(FAST_EARLY_OUT) DESIGN_FILE=$(FAST_DESIGN) \
  RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb CHECK_DIR=$(FAST_DIR) FUNC_SDC=$(FAST_FUNC_SDC) \
  HANDOFF_SDC=constraints/utena_spm_fast_views.sdc \
  SCAN_TIMING_SDC=constraints/utena_spm_fast_shift.sdc \
  EQUIV_SYNTH_DIR=$(FAST_SYNTH_DIR) EQUIV_DIR=$(FAST_DIR)/equiv \
  PENDING_SUFFIX=-fast PHY_SETUP_TARGET=0.0 PHY_HOLD_TARGET=0.0 \
  METRICS_BAD_MISSES="tests/cases/metrics_fast_bad.misses tests/cases/metrics_spares_bad.misses" \
  METRICS_PERIOD_DAMAGE=tests/cases/metrics_period_damage.tcl METRICS_PERIOD_MISSES=tests/cases/metrics_period_bad.misses \
  DPC_LATENCY_PLUSARGS="$$(sed -n 's/^+test=latency //p' $(eco_bench_tests))"

.PHONY: fast-source fast-synth fast-place fast-ci fast-layout fast-signoff fast-signoff-run fast-drop-run \
  fast-layout-checks fast-pictures

# Design file at the grade's period
fast_design_hash = $(call content_hash,$(ECO_DESIGN) $(FAST_FUNC_SDC) scripts/grade_design.py)

fast-source: eco-source
	@$(MAKE) --no-print-directory $(FAST_DESIGN)

$(FAST_DESIGN): $(call stale,$(FAST_DESIGN),$(fast_design_hash))
	mkdir -p $(FAST_DIR)
	python3 scripts/grade_design.py $(ECO_DESIGN) $(FAST_FUNC_SDC) $@ $(FAST_SETTINGS) $(FAST_FLOW_SDC)
	echo $(fast_design_hash) > $@.sha256

# Synthesis of the sources at the grade's period
fast_synth_hash = $(call content_hash,$(eco_source_inputs) $(FAST_FUNC_SDC) constraints/utena_spm_func.sdc \
  constraints/utena_spm_period.sdc tools/synth.tcl views/slink_phy_ss.lib views/slink_phy.lef)

fast-synth: fast-source
	@$(MAKE) --no-print-directory $(FAST_SYNTH_NETLIST)
	@cat $(FAST_SYNTH_DIR)/summary.txt

$(FAST_SYNTH_NETLIST): $(call stale,$(FAST_SYNTH_NETLIST),$(fast_synth_hash))
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)
	$(call synthesize,$(FAST_SYNTH_DIR),$(FAST_FUNC_SDC),$(eco_rtl))
	echo $(fast_synth_hash) > $@.sha256

# Placement and its checks, as CI runs them
fast-place: fast-synth
	$(MAKE) place $(fast_layout)

fast-ci: fast-place
	$(MAKE) check-floorplan $(fast_checks)
	$(MAKE) equiv $(fast_checks)
	$(MAKE) early $(fast_checks)

# Layout to GDS
# The grade keeps the base's die and power grid, so it takes the base's bump
# file. The bumps of its own final layout are written apart and must come
# out the same.
fast-layout: fast-synth
	$(MAKE) finish gds $(fast_layout)
	$(MAKE) bumps $(fast_layout) BUMPS_FILE=$(FAST_DIR)/bumps.toml
	@diff $(FAST_DIR)/bumps.toml $(FAST_BUMPS) > /dev/null \
	  || { echo "the grade's bumps differ from $(FAST_BUMPS)"; exit 1; }
	@echo "the grade's bumps are those of $(FAST_BUMPS)"

# Sign-off and the drop run at the specification's condition, scaled to the
# grade's clock, on the layout held to its released hashes
fast-signoff: fast-signoff-run fast-drop-run

fast-signoff-run: released-fast-layout
	$(call signoff_run,$@,$(FAST_CONFIG),$(FAST_SIGNOFF_OUT),$(SIGNOFF_FLAGS))

fast-drop-run: released-fast-layout
	$(call signoff_run,$@,$(FAST_DROP_CONFIG),$(FAST_DROP_OUT),$(drop_checks))

# The project's checks on the grade
fast-layout-checks:
	$(MAKE) layout-checks $(fast_checks)

# Pictures for the documents
fast-pictures:
	$(MAKE) routed-picture global-route-picture $(fast_layout) ROUTED_PICTURE=doc/images/routed_fast.png \
	  GLOBAL_ROUTE_PICTURE=doc/images/global_route_congestion_fast.png
