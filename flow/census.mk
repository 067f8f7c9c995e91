# Standard cells of the routed block by cause
# The add-up check and the release targets must first fail on a damaged copy,
# with each miss that the damage was made to show, before the census of the
# real block counts.
# The hold buffers are taken by stage from CENSUS_STAGES, the layout's own
# stages unless an ECO layout names the base's.
CENSUS_STAGES ?= $(LAYOUT_DIR)
census_inputs = $(addprefix $(CENSUS_STAGES)/,4_place.odb 5_cts.odb 5_1_global_route.odb 5_3_eco.odb) \
  $(addprefix $(LAYOUT_DIR)/6_final.,odb spef)
census_env = $(layout_env) CENSUS_STAGES=$(CENSUS_STAGES)
census_damage := tests/cases/census_damage.tcl tests/cases/census_targets_damage.tcl
census_bad_misses := tests/cases/census_bad.misses tests/cases/census_targets_bad.misses

.PHONY: census
census:
	$(call need,$(census_inputs) $(census_damage) $(census_bad_misses))
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/reports/census_bad.rpt $(LAYOUT_DIR)/reports/census.rpt
	@if $(census_env) CENSUS_DAMAGE="$(census_damage)" CENSUS_REPORT=$(LAYOUT_DIR)/reports/census_bad.rpt \
	  $(PNR) $(PNR_FLAGS) flow/census.tcl > $(LAYOUT_DIR)/logs/census_bad.log 2>&1; then \
	  echo "census passed the damaged copy"; exit 1; fi
	@cat $(census_bad_misses) | while read -r miss; do \
	  grep -qF -- "$$miss" $(LAYOUT_DIR)/reports/census_bad.rpt 2>/dev/null \
	    || { echo "census missed in the damaged copy: $$miss"; tail -n 5 $(LAYOUT_DIR)/logs/census_bad.log; exit 1; }; \
	done
	@echo "census rejects the damaged copy"
	@$(census_env) PENDING_KEY=census$(PENDING_SUFFIX) $(PNR) $(PNR_FLAGS) flow/census.tcl > $(LAYOUT_DIR)/logs/census.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/census.rpt 2>/dev/null || tail -n 20 $(LAYOUT_DIR)/logs/census.log; exit $$status
