# Static drop of the floorplan with the macro loads alone, included by the top Makefile

BUMPS_FILE ?= signoff/bumps.toml
FLOORPLAN_DROP_BAD ?= tests/cases/floorplan_drop_bad
floorplan_drop_run = $(layout_env) BUMPS_FILE=$(BUMPS_FILE) $(PNR) $(PNR_FLAGS) flow/floorplan_drop.tcl

# The check must first fail on the same layout fed by one bump of each rail,
# with each miss that the damage was made to show, before its verdict counts.
# It reads the grid of 2_pdn.odb, so make floorplan comes first.
.PHONY: floorplan-drop
floorplan-drop:
	$(call need,$(LAYOUT_DIR)/2_pdn.odb $(BUMPS_FILE))
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/reports/floorplan_drop_bad.rpt $(LAYOUT_DIR)/reports/floorplan_drop.rpt
	@if FLOORPLAN_DROP_DAMAGE=tests/cases/floorplan_drop_damage.tcl \
	  FLOORPLAN_DROP_REPORT=$(LAYOUT_DIR)/reports/floorplan_drop_bad.rpt \
	  $(floorplan_drop_run) > $(LAYOUT_DIR)/logs/floorplan_drop_bad.log 2>&1; then \
	  echo "floorplan_drop passed the damaged bumps"; exit 1; fi
	@while read -r miss; do \
	  grep -qF -- "$$miss" $(LAYOUT_DIR)/reports/floorplan_drop_bad.rpt 2>/dev/null \
	    || { echo "floorplan_drop missed in the damaged bumps: $$miss"; tail -n 5 $(LAYOUT_DIR)/logs/floorplan_drop_bad.log; exit 1; }; \
	done < $(FLOORPLAN_DROP_BAD).misses
	@echo "floorplan_drop rejects the damaged bumps"
	@$(floorplan_drop_run) > $(LAYOUT_DIR)/logs/floorplan_drop.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/floorplan_drop.rpt 2>/dev/null || tail -n 20 $(LAYOUT_DIR)/logs/floorplan_drop.log; exit $$status
