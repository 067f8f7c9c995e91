# Derivative in a 2:1 outline, included by the top Makefile
#
# utena_spm_wide takes the base's synthesis and the source copy (make synth
# eco-source) into base layers of its own. Its settings file is read after
# the base's, and its layout, sign-off runs and checks each have a folder of
# their own.

WIDE_DIR := $(BUILD)/wide
WIDE_LAYOUT_DIR := $(WIDE_DIR)/layout
WIDE_SETTINGS := flow/settings_wide.tcl
WIDE_CONFIG := signoff/utena_spm_wide.toml
WIDE_DROP_CONFIG := signoff/utena_spm_wide_drop.toml
WIDE_BUMPS := signoff/bumps_wide.toml
WIDE_SIGNOFF_OUT := $(BUILD)/signoff/wide
WIDE_DROP_OUT := $(BUILD)/signoff/wide_drop
WIDE_EARLY_OUT := $(BUILD)/signoff/wide_early

wide_layout = LAYOUT_DIR=$(WIDE_LAYOUT_DIR) LAYOUT_SETTINGS=$(WIDE_SETTINGS) LAYOUT_NETLIST=$(SYNTH_NETLIST) \
  BUMPS_FILE=$(WIDE_BUMPS) FLOORPLAN_BAD=tests/cases/floorplan_wide_bad
wide_checks = $(wide_layout) SIGNOFF_CONFIG=$(WIDE_CONFIG) DROP_CONFIG=$(WIDE_DROP_CONFIG) \
  SIGNOFF_OUT=$(WIDE_SIGNOFF_OUT) DROP_OUT=$(WIDE_DROP_OUT) EARLY_OUT=$(WIDE_EARLY_OUT) DESIGN_FILE=$(ECO_DESIGN) \
  RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb CHECK_DIR=$(WIDE_DIR) \
  EQUIV_SYNTH_DIR=$(SYNTH_DIR) EQUIV_DIR=$(WIDE_DIR)/equiv PENDING_SUFFIX=-wide \
  DPC_LATENCY_PLUSARGS="$$(sed -n 's/^+test=latency //p' $(eco_bench_tests))"

.PHONY: wide-place wide-ci wide-layout wide-signoff wide-layout-checks wide-pictures

# Placement and its checks, as CI runs them
wide-place:
	$(MAKE) synth eco-source
	$(MAKE) place $(wide_layout)

wide-ci: wide-place
	$(MAKE) check-floorplan $(wide_checks)
	$(MAKE) equiv $(wide_checks)
	$(MAKE) early $(wide_checks)

# Layout to GDS, with its bump file
wide-layout:
	$(MAKE) synth eco-source
	$(MAKE) finish gds bumps $(wide_layout)

# Sign-off and the drop run at the specification's condition, on the layout
# held to its released hashes
# The PHY views that sign-off compares must be written first (make
# phy-views), which make signoff does before the runs start.
wide-signoff: wide-signoff-run wide-drop-run

wide-signoff-run: released-wide-layout
	$(call signoff_run,$@,$(WIDE_CONFIG),$(WIDE_SIGNOFF_OUT),$(SIGNOFF_FLAGS))

wide-drop-run: released-wide-layout
	$(call signoff_run,$@,$(WIDE_DROP_CONFIG),$(WIDE_DROP_OUT),$(drop_checks))

# The project's checks on the derivative
wide-layout-checks:
	$(MAKE) layout-checks $(wide_checks)

# Pictures for the documents: the routed layout and the congestion estimate
# at global route
wide-pictures:
	$(MAKE) routed-picture global-route-picture $(wide_layout) ROUTED_PICTURE=doc/images/routed_wide.png \
	  GLOBAL_ROUTE_PICTURE=doc/images/global_route_congestion_wide.png
