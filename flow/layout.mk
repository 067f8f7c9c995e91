# Layout rules, included by the top Makefile

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/utena_spm.v
LAYOUT_SDC ?= constraints/utena_spm_flow.sdc
# The flow's constraints read the functional ones and free the test controls.
LAYOUT_SDC_FILES ?= $(LAYOUT_SDC) constraints/utena_spm_func.sdc constraints/utena_spm_period.sdc
PHY_LEF ?= views/slink_phy.lef
PHY_LIB ?= views/slink_phy_ss.lib
# A derivative layout reads its own settings after the base's
LAYOUT_SETTINGS ?= flow/settings.tcl
layout_settings := flow/settings.tcl $(filter-out flow/settings.tcl,$(LAYOUT_SETTINGS))

layout_env := LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
layout_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
layout_lefs = $(layout_lef_dir)/asap7_tech_1x_201209.lef \
  $(layout_lef_dir)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(layout_lef_dir)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(layout_lef_dir)/fakeram7_256x256.lef \
  $(PHY_LEF)

.PHONY: floorplan place layout-pictures check-floorplan

floorplan: $(LAYOUT_DIR)/2_scan.odb
place: $(LAYOUT_DIR)/4_place.odb layout-pictures

# Stages
# Every stage runs on each call, but returns at once when the hash of its
# inputs matches the one stored beside its database. Dates are not used,
# because build/ may come back from an earlier session. A layout folder keeps
# the settings and netlist that it was laid out with, and a stage called with
# others fails, so that a derivative's folder is never rebuilt as the base
# or the other way round.
# $(call layout_stage,SCRIPT,INPUTS)
define layout_stage
@vars='LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_NETLIST=$(LAYOUT_NETLIST)'; \
if [ -f $(LAYOUT_DIR)/layout.vars ] && [ "$$(cat $(LAYOUT_DIR)/layout.vars)" != "$$vars" ]; then \
  echo "$(LAYOUT_DIR) was laid out with $$(cat $(LAYOUT_DIR)/layout.vars), not $$vars"; exit 1; fi; \
mkdir -p $(LAYOUT_DIR); echo "$$vars" > $(LAYOUT_DIR)/layout.vars; \
hash='$(call content_hash,$(2))'; \
if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$hash" ]; then echo "$(1): up to date"; exit 0; fi; \
mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports; \
rm -f $@.sha256; \
echo "$(1): log in $(LAYOUT_DIR)/logs/$(1).log"; \
start=$$(date +%s); \
$(layout_env) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1): $$seconds s"; \
echo "$(1) $$seconds" >> $(LAYOUT_DIR)/logs/seconds.txt; \
echo "$$hash" > $@.sha256
endef

floorplan_inputs := $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) $(PHY_LEF) $(PHY_LIB) flow/floorplan.tcl $(layout_settings)
$(LAYOUT_DIR)/2_floorplan.odb: $(floorplan_inputs) FORCE
	$(call layout_stage,floorplan,$(floorplan_inputs))

pdn_inputs := $(LAYOUT_DIR)/2_floorplan.odb flow/pdn.tcl $(layout_settings)
$(LAYOUT_DIR)/2_pdn.odb: $(pdn_inputs) FORCE
	$(call layout_stage,pdn,$(pdn_inputs))

scan_swap_inputs := $(LAYOUT_DIR)/2_pdn.odb flow/scan_swap.tcl $(layout_settings)
$(LAYOUT_DIR)/2_scan.odb: $(scan_swap_inputs) FORCE
	$(call layout_stage,scan_swap,$(scan_swap_inputs))

global_place_inputs := $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) flow/global_place.tcl $(layout_settings)
$(LAYOUT_DIR)/3_global.odb: $(global_place_inputs) FORCE
	$(call layout_stage,global_place,$(global_place_inputs))

scan_stitch_inputs := $(LAYOUT_DIR)/3_global.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) flow/scan_stitch.tcl $(layout_settings)
$(LAYOUT_DIR)/3_stitch.odb: $(scan_stitch_inputs) FORCE
	$(call layout_stage,scan_stitch,$(scan_stitch_inputs))

spares_inputs := $(LAYOUT_DIR)/3_stitch.odb flow/spares.tcl scripts/spare_sites.py $(layout_settings)
$(LAYOUT_DIR)/3_spares.odb: $(spares_inputs) FORCE
	$(call layout_stage,spares,$(spares_inputs))

detail_place_inputs := $(LAYOUT_DIR)/3_spares.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) flow/detail_place.tcl $(layout_settings)
$(LAYOUT_DIR)/4_place.odb: $(detail_place_inputs) FORCE
	$(call layout_stage,detail_place,$(detail_place_inputs))

$(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v: $(LAYOUT_DIR)/4_place.odb

# Pictures
# $(call draw_pictures,DEF,LAYOUT_PNG,CONGESTION_PNG,LOG): the layout and its
# congestion estimate, drawn by the open tool from a DEF
define draw_pictures
@$(layout_env) PICTURE_DEF=$(1) PICTURE_PNG=$(2) CONGESTION_PNG=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/picture.tcl > $(4) 2>&1 \
  || { tail -n 20 $(4); exit 1; }
endef

layout-pictures: $(LAYOUT_DIR)/4_place.odb
	$(call draw_pictures,$(LAYOUT_DIR)/4_place.def,$(LAYOUT_DIR)/place.png,$(LAYOUT_DIR)/congestion.png,$(LAYOUT_DIR)/logs/picture.log)

# Floorplan check
# The check must first reject the bad case, with every miss that the case
# was written to show, before its verdict on the real layout counts.
check_floorplan = python3 scripts/check_floorplan.py --settings $(layout_settings) --lef $(layout_lefs) --def

FLOORPLAN_BAD ?= tests/cases/floorplan_bad
FLOORPLAN_BAD_MISSES ?= $(FLOORPLAN_BAD).misses

check-floorplan: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	@if $(check_floorplan) $(FLOORPLAN_BAD).def > $(LAYOUT_DIR)/reports/floorplan_bad.rpt; then \
	  echo "check_floorplan passed the bad case"; exit 1; fi
	@while read -r miss; do \
	  grep -qF -- "$$miss" $(LAYOUT_DIR)/reports/floorplan_bad.rpt \
	    || { echo "check_floorplan missed in the bad case: $$miss"; exit 1; }; \
	done < $(FLOORPLAN_BAD_MISSES)
	@echo "check_floorplan rejects the bad case"
	@$(check_floorplan) $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/reports/floorplan_check.rpt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/floorplan_check.rpt; exit $$status

# Pictures for the documents, reduced to keep the repository small
.PHONY: doc-pictures
doc-pictures: layout-pictures
	mkdir -p doc/images
	convert $(LAYOUT_DIR)/place.png -resize 800x doc/images/placed.png
	convert $(LAYOUT_DIR)/congestion.png -resize 800x -colors 64 doc/images/congestion.png

# Clock tree and routing
# The fast corner reads the PHY's FF view; the SRAM has one view for both.
# settings.tcl is an input of every stage, so after a change to it these
# targets redo placement too, unless make is given -o $(LAYOUT_DIR)/4_place.odb.
PHY_FAST_LIB ?= views/slink_phy_ff.lib
layout_env += PHY_FAST_LIB=$(PHY_FAST_LIB)

.PHONY: cts global-route route eco finish

cts: $(LAYOUT_DIR)/5_cts.odb
global-route: $(LAYOUT_DIR)/5_1_global_route.odb
route: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_3_eco.odb
finish: $(LAYOUT_DIR)/6_final.odb

cts_inputs := $(LAYOUT_DIR)/4_place.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) $(PHY_FAST_LIB) flow/cts.tcl $(layout_settings)
$(LAYOUT_DIR)/5_cts.odb: $(cts_inputs) FORCE
	$(call layout_stage,cts,$(cts_inputs))

global_route_inputs := $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) $(PHY_FAST_LIB) flow/global_route.tcl $(layout_settings)
$(LAYOUT_DIR)/5_1_global_route.odb: $(global_route_inputs) FORCE
	$(call layout_stage,global_route,$(global_route_inputs))

detail_route_inputs := $(LAYOUT_DIR)/5_1_global_route.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) $(PHY_FAST_LIB) flow/detail_route.tcl $(layout_settings)
$(LAYOUT_DIR)/5_2_route.odb: $(detail_route_inputs) FORCE
	$(call layout_stage,detail_route,$(detail_route_inputs))

eco_inputs := $(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) $(PHY_FAST_LIB) flow/eco.tcl $(layout_settings)
$(LAYOUT_DIR)/5_3_eco.odb: $(eco_inputs) FORCE
	$(call layout_stage,eco,$(eco_inputs))

finish_inputs := $(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_SDC_FILES) $(PHY_LIB) $(PHY_FAST_LIB) flow/finish.tcl $(layout_settings)
$(LAYOUT_DIR)/6_final.odb: $(finish_inputs) FORCE
	$(call layout_stage,finish,$(finish_inputs))

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

# GDS
# The cells' layouts come from the platform's GDS files and the layer map
# from its .lyt, both read where they lie. The SRAM and the PHY have no
# layout and stream as empty cells.
PYTHON_EXE ?= python3
layout_platform = $(FLOW_HOME)/platforms/asap7
layout_lyt = $(layout_platform)/KLayout/asap7.lyt
layout_cell_gds = $(layout_platform)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(layout_platform)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: gds
gds: $(LAYOUT_DIR)/6_final.gds

gds_inputs := $(LAYOUT_DIR)/6_final.def flow/gds.py $(layout_lefs) $(layout_cell_gds) $(layout_lyt)
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb FORCE
	@hash='$(call content_hash,$(gds_inputs))'; \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$hash" ]; then echo "gds: up to date"; exit 0; fi; \
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports; \
	rm -f $@.sha256; \
	echo "gds: log in $(LAYOUT_DIR)/logs/gds.log"; \
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/6_final.def --lyt $(layout_lyt) \
	  --lef $(layout_lefs) --gds $(layout_cell_gds) --black-box fakeram7_256x256 slink_phy \
	  --routing-layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 --top $(TOP) \
	  --report $(LAYOUT_DIR)/reports/gds.rpt --output $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/gds.log; echo "gds: failed"; exit 1; }; \
	echo "$$hash" > $@.sha256

# Routed layout picture for the documents
ROUTED_PICTURE ?= doc/images/routed.png

.PHONY: routed-picture
routed-picture: $(LAYOUT_DIR)/6_final.odb
	$(call draw_pictures,$(LAYOUT_DIR)/6_final.def,$(LAYOUT_DIR)/routed.png,$(LAYOUT_DIR)/routed_congestion.png,$(LAYOUT_DIR)/logs/routed_picture.log)
	convert $(LAYOUT_DIR)/routed.png -resize 800x $(ROUTED_PICTURE)

# Congestion estimate of the global route stage, the tree and its repair in
# place, from a DEF that the router writes of that stage's database
GLOBAL_ROUTE_PICTURE ?= doc/images/global_route_congestion.png

.PHONY: global-route-picture
global-route-picture: $(LAYOUT_DIR)/5_1_global_route.odb
	@$(layout_env) STAGE=5_1_global_route $(PNR) $(PNR_FLAGS) flow/stage_def.tcl > $(LAYOUT_DIR)/logs/stage_def.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/stage_def.log; exit 1; }
	$(call draw_pictures,$(LAYOUT_DIR)/5_1_global_route.def,$(LAYOUT_DIR)/global_route.png,$(LAYOUT_DIR)/global_route_congestion.png,$(LAYOUT_DIR)/logs/global_route_picture.log)
	convert $(LAYOUT_DIR)/global_route_congestion.png -resize 800x -colors 64 $(GLOBAL_ROUTE_PICTURE)

# Targets of the routed block that sign-off does not measure
# The check must first fail on a damaged copy, with each miss that the damage
# was made to show, before its verdict on the real block counts. A layout
# whose settings set other targets names misses of its own, and a speed grade
# adds a damaged copy whose clk insertion lies between its own limit and the
# base's.
metrics_damage := tests/cases/metrics_damage.tcl tests/cases/metrics_damage_spares.tcl
METRICS_BAD_MISSES ?= tests/cases/metrics_bad.misses tests/cases/metrics_spares_bad.misses
METRICS_PERIOD_DAMAGE ?=
METRICS_PERIOD_MISSES ?=

# $(call metrics_damaged,REPORT,DAMAGE,MISSES,LABEL)
define metrics_damaged
@[ -n "$(strip $(3))" ] || { echo "metrics: no misses named for the damaged copy$(4)"; exit 1; }
@if $(layout_env) METRICS_DAMAGE="$(2)" METRICS_REPORT=$(LAYOUT_DIR)/reports/$(1).rpt \
  $(PNR) $(PNR_FLAGS) flow/metrics.tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1; then \
  echo "metrics passed the damaged copy$(4)"; exit 1; fi
@cat $(3) | while read -r miss; do \
  grep -qF -- "$$miss" $(LAYOUT_DIR)/reports/$(1).rpt 2>/dev/null \
    || { echo "metrics missed in the damaged copy$(4): $$miss"; tail -n 5 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
done
@echo "metrics rejects the damaged copy$(4)"
endef

.PHONY: metrics
metrics:
	$(call need,$(addprefix $(LAYOUT_DIR)/6_final.,odb spef) $(metrics_damage) $(METRICS_BAD_MISSES) $(METRICS_PERIOD_DAMAGE) $(METRICS_PERIOD_MISSES))
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/reports/metrics_bad.rpt $(LAYOUT_DIR)/reports/metrics_period_bad.rpt $(LAYOUT_DIR)/reports/metrics.rpt
	$(call metrics_damaged,metrics_bad,$(metrics_damage),$(METRICS_BAD_MISSES))
	$(if $(METRICS_PERIOD_DAMAGE),$(call metrics_damaged,metrics_period_bad,$(METRICS_PERIOD_DAMAGE),$(METRICS_PERIOD_MISSES), at the layout's period))
	@$(layout_env) PENDING_KEY=metrics$(PENDING_SUFFIX) $(PNR) $(PNR_FLAGS) flow/metrics.tcl > $(LAYOUT_DIR)/logs/metrics.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/metrics.rpt 2>/dev/null || tail -n 20 $(LAYOUT_DIR)/logs/metrics.log; exit $$status
