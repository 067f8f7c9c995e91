# Hand-off views of the routed block, included by the top Makefile

HANDOFF_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_SDC ?= constraints/utena_spm_views.sdc
handoff_corners := ss tt ff
handoff_sources = $(addprefix $(LAYOUT_DIR)/6_final.,odb def v gds) $(SIGNOFF_OUT)/parasitics/SS.spef
handoff_phy_views := views/slink_phy.lef $(foreach corner,$(handoff_corners),views/slink_phy_$(corner).lib)
handoff_files := $(TOP).lef $(foreach corner,$(handoff_corners),$(TOP)_$(corner).lib) \
  $(TOP).v $(TOP).spef $(TOP).sdc $(TOP)_shift.sdc $(TOP).gds $(notdir $(handoff_phy_views))
handoff_covered := M1 M2 M3 M4 M5 M6 M7
handoff_env = $(layout_env) LAYOUT_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TIMING_HOOK=$(HANDOFF_TIMING_HOOK) \
  HANDOFF_SIGNOFF=$(SIGNOFF_OUT)
handoff_driver_library = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_2*.lib*
handoff_signoff_timing = $(SIGNOFF_OUT)/timing/func

# $(call handoff_check,NAME,LEF,FF_LIB,BUDGETS), log in logs/NAME.log
handoff_check = python3 scripts/check_handoff.py --session "$(PNR) $(PNR_FLAGS)" --work $(HANDOFF_DIR)/logs/$(1) \
  --netlist $(HANDOFF_DIR)/$(TOP).v --def $(LAYOUT_DIR)/6_final.def \
  --tech-lef $(layout_lef_dir)/asap7_tech_1x_201209.lef --lef $(2) \
  --ss $(HANDOFF_DIR)/$(TOP)_ss.lib --tt $(HANDOFF_DIR)/$(TOP)_tt.lib --ff $(3) \
  --driver-library '$(handoff_driver_library)' --budgets $(4) \
  --signoff-timing $(handoff_signoff_timing) --covered $(handoff_covered) --design $(DESIGN_FILE) > $(HANDOFF_DIR)/logs/$(1).log

.PHONY: handoff-views

# The views are taken from the final layout as it stands, so that they come
# from the run that was checked, and a layout that changes under the run
# fails it.
handoff-views:
	$(call need,$(handoff_sources))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@sha256sum $(handoff_sources) > $(HANDOFF_DIR)/logs/sources.sha256
	@start=$$(date +%s); \
	echo "handoff: abstract"; \
	$(handoff_env) HANDOFF_VIEW=abstract $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/abstract.log; echo "handoff: abstract failed"; exit 1; }; \
	for corner in $(handoff_corners); do \
	  echo "handoff: timing model $$corner"; \
	  $(handoff_env) PHY_LIB=views/slink_phy_$$corner.lib HANDOFF_VIEW=model HANDOFF_CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/model_$$corner.log; echo "handoff: timing model $$corner failed"; exit 1; }; \
	done; \
	echo "handoff: views written in $$(( $$(date +%s) - start )) s"
	cp $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(SIGNOFF_OUT)/parasitics/SS.spef $(HANDOFF_DIR)/$(TOP).spef
	python3 scripts/flatten_sdc.py --config $(SIGNOFF_CONFIG) --mode func $(HANDOFF_DIR)/$(TOP).sdc
	python3 scripts/flatten_sdc.py --config $(SIGNOFF_CONFIG) --mode shift $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp $(handoff_phy_views) $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds

# The SDCs of the hand-off are those that the layout's sign-off gives each
# mode, standing alone with the project's sourced constraint files inlined,
# and the budgets are read from them.
# The check must first reject the SS model given as the FF one, an abstract
# that is 1 um smaller than the die with the clk pin 1 um off its place, and
# m_axis output budgets 20 ps late, each for its own reason.
	@if $(call handoff_check,check_bad,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_DIR)/$(TOP)_ss.lib,$(HANDOFF_DIR)/$(TOP).sdc); then \
	  echo "check_handoff passed the SS model as FF"; exit 1; fi
	@grep -q 'FF model is no faster' $(HANDOFF_DIR)/logs/check_bad.log \
	  || { cat $(HANDOFF_DIR)/logs/check_bad.log; echo "check_handoff failed the SS model as FF for another reason"; exit 1; }
	@echo "check_handoff rejects the SS model as FF"
	@python3 scripts/handoff_damage.py abstract $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/logs/moved_pin.lef \
	  --pin clk --move 1 --shrink 1
	@if $(call handoff_check,check_moved_pin,$(HANDOFF_DIR)/logs/moved_pin.lef,$(HANDOFF_DIR)/$(TOP)_ff.lib,$(HANDOFF_DIR)/$(TOP).sdc); then \
	  echo "check_handoff passed an abstract unlike the DEF"; exit 1; fi
	@grep -q "lef-def: size .*the DEF's die" $(HANDOFF_DIR)/logs/check_moved_pin.log \
	  && grep -q 'lef-def: pin clk lacks' $(HANDOFF_DIR)/logs/check_moved_pin.log \
	  || { cat $(HANDOFF_DIR)/logs/check_moved_pin.log; echo "check_handoff missed the size or the clk pin"; exit 1; }
	@echo "check_handoff rejects an abstract unlike the DEF"
	@python3 scripts/handoff_damage.py budgets $(HANDOFF_DIR)/$(TOP).sdc $(HANDOFF_DIR)/logs/late_outputs.sdc \
	  --ports m_axis_tdata --shift 20
	@if $(call handoff_check,check_late_outputs,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_DIR)/$(TOP)_ff.lib,$(HANDOFF_DIR)/logs/late_outputs.sdc); then \
	  echo "check_handoff passed m_axis outputs 20 ps off sign-off"; exit 1; fi
	@grep -q 'ports SS m_axis outputs: .* centred' $(HANDOFF_DIR)/logs/check_late_outputs.log \
	  && grep -q 'ports FF m_axis outputs: .* centred' $(HANDOFF_DIR)/logs/check_late_outputs.log \
	  || { cat $(HANDOFF_DIR)/logs/check_late_outputs.log; echo "check_handoff missed the m_axis outputs"; exit 1; }
	@echo "check_handoff rejects m_axis outputs 20 ps off sign-off"
	@$(call handoff_check,check,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_DIR)/$(TOP)_ff.lib,$(HANDOFF_DIR)/$(TOP).sdc); \
	  status=$$?; cat $(HANDOFF_DIR)/logs/check.log; exit $$status

	@sha256sum --quiet -c $(HANDOFF_DIR)/logs/sources.sha256 \
	  || { echo "handoff: the final layout changed during the run, make handoff again"; exit 1; }
	@{ echo "# $(TOP) hand-off views from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(handoff_files); } > $(HANDOFF_DIR)/manifest.txt.part
	@mv $(HANDOFF_DIR)/manifest.txt.part $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt
