# Hand-off views of the routed block, included by the top Makefile

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC ?= constraints/utena_spm_views.sdc
handoff_corners := ss tt ff
handoff_sources := $(addprefix $(LAYOUT_DIR)/6_final.,odb def v spef gds)
handoff_phy_views := views/slink_phy.lef $(foreach corner,$(handoff_corners),views/slink_phy_$(corner).lib)
handoff_files := $(TOP).lef $(foreach corner,$(handoff_corners),$(TOP)_$(corner).lib) \
  $(TOP).v $(TOP).spef $(TOP).sdc $(TOP)_shift.sdc $(TOP).gds $(notdir $(handoff_phy_views))
handoff_covered := M1 M2 M3 M4 M5 M6 M7
handoff_env = $(layout_env) LAYOUT_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR)
handoff_check = python3 scripts/check_handoff.py --session "$(PNR) $(PNR_FLAGS)" \
  --netlist $(HANDOFF_DIR)/$(TOP).v --tech-lef $(layout_lef_dir)/asap7_tech_1x_201209.lef \
  --lef $(HANDOFF_DIR)/$(TOP).lef --covered $(handoff_covered)

.PHONY: handoff

# The views are taken from the final layout as it stands. The layout is not
# rebuilt here, so that they come from the run that was checked, and a
# layout that changes under the run fails it.
handoff:
	@for file in $(handoff_sources); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing, make finish gds first"; exit 1; }; \
	done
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
	cp $(LAYOUT_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(TOP).sdc
	cp constraints/utena_spm_shift.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp $(handoff_phy_views) $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds

# The check must first reject the SS model given as the FF one
	@if $(handoff_check) --work $(HANDOFF_DIR)/logs/check_bad --ss $(HANDOFF_DIR)/$(TOP)_ss.lib \
	  --tt $(HANDOFF_DIR)/$(TOP)_tt.lib --ff $(HANDOFF_DIR)/$(TOP)_ss.lib > $(HANDOFF_DIR)/logs/check_bad.log; then \
	  echo "check_handoff passed the SS model as FF"; exit 1; fi
	@echo "check_handoff rejects the SS model as FF"
	@$(handoff_check) --work $(HANDOFF_DIR)/logs/check --ss $(HANDOFF_DIR)/$(TOP)_ss.lib \
	  --tt $(HANDOFF_DIR)/$(TOP)_tt.lib --ff $(HANDOFF_DIR)/$(TOP)_ff.lib > $(HANDOFF_DIR)/logs/check.log; \
	  status=$$?; cat $(HANDOFF_DIR)/logs/check.log; exit $$status

	@sha256sum --quiet -c $(HANDOFF_DIR)/logs/sources.sha256 \
	  || { echo "handoff: the final layout changed during the run, make handoff again"; exit 1; }
	@{ echo "# $(TOP) hand-off views from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(handoff_files); } > $(HANDOFF_DIR)/manifest.txt.part
	@mv $(HANDOFF_DIR)/manifest.txt.part $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt
