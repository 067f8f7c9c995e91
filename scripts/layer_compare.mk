# Routing of the base and ECO layouts of release 1.3 compared layer by layer.
# The top Makefile does not include this file; it runs with the Makefile of
# commit 48693ae (make layer-compare there).

LAYER_COMPARE_DIR = $(BUILD)/layer_compare
BASE_GDS = $(BUILD)/layout/6_final.gds
ECO_GDS = $(ECO_LAYOUT_DIR)/6_final.gds
frozen_layers := M8 M9 V7 V8
layer_compare = $(PYTHON_EXE) scripts/compare_layers.py --lyt $(layout_lyt) --top $(TOP)
layer_compare_bad := tests/cases/compare_layers_bad

.PHONY: layer-compare

# The comparison counts only once it has failed a damaged copy of the base
# with exactly the misses that the damage was made to show, and has reported
# the one signal wire widened on M5 without failing on it.
layer-compare:
	$(call need,$(BASE_GDS) $(ECO_GDS))
	@test -s $(layer_compare_bad).misses || { echo "$(layer_compare_bad).misses is missing or empty"; echo 'LAYERS FAIL'; exit 1; }
	@rm -rf $(LAYER_COMPARE_DIR)
	@mkdir -p $(LAYER_COMPARE_DIR)

	@$(layer_compare) damage $(BASE_GDS) $(LAYER_COMPARE_DIR)/damaged.gds > $(LAYER_COMPARE_DIR)/damage.log 2>&1 \
	  || { cat $(LAYER_COMPARE_DIR)/damage.log; echo 'LAYERS FAIL'; exit 1; }
	@if $(layer_compare) compare $(BASE_GDS) $(LAYER_COMPARE_DIR)/damaged.gds --frozen $(frozen_layers) \
	    > $(LAYER_COMPARE_DIR)/damaged.rpt 2>&1; then \
	  cat $(LAYER_COMPARE_DIR)/damaged.rpt; echo "compare_layers passed the damaged copy"; echo 'LAYERS FAIL'; exit 1; fi
	@grep '^miss: ' $(LAYER_COMPARE_DIR)/damaged.rpt | cut -d , -f 1 | diff $(layer_compare_bad).misses - \
	  || { cat $(LAYER_COMPARE_DIR)/damaged.rpt; echo "compare_layers gave other misses than the damage holds"; \
	       echo 'LAYERS FAIL'; exit 1; }
	@awk '$$1 == "M5" && $$6 == 1 && $$7 == 1 { seen = 1 } END { exit !seen }' $(LAYER_COMPARE_DIR)/damaged.rpt \
	  || { cat $(LAYER_COMPARE_DIR)/damaged.rpt; echo "compare_layers did not report the signal wire on M5"; echo 'LAYERS FAIL'; exit 1; }
	@echo "compare_layers rejects the damaged copy with its $$(wc -l < $(layer_compare_bad).misses) misses"

	@$(layer_compare) compare $(BASE_GDS) $(ECO_GDS) --frozen $(frozen_layers) > $(LAYER_COMPARE_DIR)/layers.rpt 2>&1; \
	  status=$$?; cat $(LAYER_COMPARE_DIR)/layers.rpt; exit $$status
