# SRAM power with gated macro clocks, included by the top Makefile

ESTIMATE_DIR := $(BUILD)/estimate
SRAM_BASELINE ?= runs/r31_sram_power.json
SRAM_POWER_SIGNOFF ?= $(BUILD)/signoff/full
sram_power_bad := tests/cases/sram_power_bad

.PHONY: sram-estimate sram-power

# Accessed cycles of each macro in the RTL's workload run, over the window of
# sign-off's power figure
sram-estimate:
	@rm -rf $(ESTIMATE_DIR)
	@mkdir -p $(ESTIMATE_DIR)
	@printf '%s\n' $(simulation_files) tb/utena_spm_tb.sv scripts/sram_access.sv > $(ESTIMATE_DIR)/files.f
	@python3 scripts/sram_power.py plusargs $(SIGNOFF_CONFIG) design.json > $(ESTIMATE_DIR)/plusargs.txt
	@echo "workload run: $$(cat $(ESTIMATE_DIR)/plusargs.txt)"

	@start=$$(date +%s%N); \
	  $(call workload_run,$(ESTIMATE_DIR)/files.f,$$(cat $(ESTIMATE_DIR)/plusargs.txt),$(ESTIMATE_DIR)/run.log) \
	    || { tail -n 20 $(ESTIMATE_DIR)/run.log; exit 1; }; \
	  echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep -qx 'BENCH PASS' $(ESTIMATE_DIR)/run.log || { tail -n 20 $(ESTIMATE_DIR)/run.log; exit 1; }

	@python3 scripts/sram_power.py estimate $(ESTIMATE_DIR)/run.log $(SRAM_BASELINE) $(ESTIMATE_DIR)

# Each SRAM's power in a sign-off run within 10% of its estimate. The check
# must first fail the bad case with exactly the misses written for it.
sram-power: sram-estimate
	@test -s $(sram_power_bad).misses || { echo "$(sram_power_bad).misses is missing or empty"; echo 'SRAM POWER FAIL'; exit 1; }
	@if python3 scripts/sram_power.py check $(sram_power_bad)/instances.tsv $(sram_power_bad)/sram_estimate.tsv \
	    > $(ESTIMATE_DIR)/sram_power_bad.rpt; then \
	  cat $(ESTIMATE_DIR)/sram_power_bad.rpt; echo "sram_power passed the bad case"; echo 'SRAM POWER FAIL'; exit 1; fi
	@grep '^miss: ' $(ESTIMATE_DIR)/sram_power_bad.rpt | diff $(sram_power_bad).misses - \
	  || { cat $(ESTIMATE_DIR)/sram_power_bad.rpt; echo "sram_power gave other misses than the bad case holds"; \
	       echo 'SRAM POWER FAIL'; exit 1; }
	@echo "sram_power rejects the bad case with its $$(wc -l < $(sram_power_bad).misses) misses"

	@python3 scripts/sram_power.py check $(SRAM_POWER_SIGNOFF)/power/instances.tsv $(ESTIMATE_DIR)/sram_estimate.tsv \
	  > $(ESTIMATE_DIR)/sram_power.rpt; status=$$?; cat $(ESTIMATE_DIR)/sram_power.rpt; exit $$status
