# SRAM power with gated macro clocks, included by the top Makefile

ESTIMATE_DIR = $(CHECK_DIR)/estimate
SRAM_BASELINE ?= runs/r31_sram_power.json
SRAM_POWER_SIGNOFF ?= $(SIGNOFF_OUT)
sram_power_bad := tests/cases/sram_power_bad
sram_power_window_bad := tests/cases/sram_power_window_bad

# Clock period of the design file in ns, for the bench runs
design_period_ns = python3 -c 'import json, sys; [period] = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]; print(period)' $(DESIGN_FILE)

.PHONY: sram-estimate sram-power

# Accessed cycles of each macro in the RTL's workload run, over the window of
# sign-off's power figure
sram-estimate:
	@rm -rf $(ESTIMATE_DIR)
	@mkdir -p $(ESTIMATE_DIR)
	@printf '%s\n' $(simulation_files) $(TB_DIR)/utena_spm_tb.sv scripts/sram_access.sv > $(ESTIMATE_DIR)/files.f
	@python3 scripts/sram_power.py plusargs $(SIGNOFF_CONFIG) $(DESIGN_FILE) > $(ESTIMATE_DIR)/plusargs.txt
	@echo "workload run: $$(cat $(ESTIMATE_DIR)/plusargs.txt)"

	@start=$$(date +%s%N); \
	  $(call workload_run,$(ESTIMATE_DIR)/files.f,$$(cat $(ESTIMATE_DIR)/plusargs.txt),$(ESTIMATE_DIR)/run.log) \
	    || { tail -n 20 $(ESTIMATE_DIR)/run.log; exit 1; }; \
	  echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep -qx 'BENCH PASS' $(ESTIMATE_DIR)/run.log || { tail -n 20 $(ESTIMATE_DIR)/run.log; exit 1; }

	@python3 scripts/sram_power.py estimate $(ESTIMATE_DIR)/run.log $(SRAM_BASELINE) $(ESTIMATE_DIR) --design $(DESIGN_FILE)

# Each SRAM's power in a sign-off run within 10% of its estimate. The check
# must first fail the bad cases with exactly the misses written for them: a
# power table off its estimate, and the counts of a run at 941 ps given as one
# at 889 ps, whose window is then longer than the baseline's in cycles.
sram-power: sram-estimate
	@test -s $(sram_power_window_bad).misses || { echo "$(sram_power_window_bad).misses is missing or empty"; echo 'SRAM POWER FAIL'; exit 1; }
	@if python3 scripts/sram_power.py estimate $(sram_power_window_bad)/run.log $(SRAM_BASELINE) $(ESTIMATE_DIR)/window_bad \
	    --design $(sram_power_window_bad)/design.json > $(ESTIMATE_DIR)/sram_power_window_bad.rpt; then \
	  cat $(ESTIMATE_DIR)/sram_power_window_bad.rpt; echo "sram_power passed a run at 941 ps as one at 889 ps"; \
	  echo 'SRAM POWER FAIL'; exit 1; fi
	@diff $(sram_power_window_bad).misses $(ESTIMATE_DIR)/sram_power_window_bad.rpt \
	  || { echo "sram_power failed the run at 941 ps for another reason"; echo 'SRAM POWER FAIL'; exit 1; }
	@echo "sram_power rejects a run at 941 ps given as one at 889 ps"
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

# SRAM clock gates in every bench run
# The checker bound into each wrapper fails a run on a macro edge without an
# access, or an access without exactly one edge. It must first fail a copy
# whose gate is held open by its test enable.
GATES_DIR = $(CHECK_DIR)/sram_gates
sram_gate_checker := tests/cases/review_sram_gate.sv
sram_gate_runs = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'

.PHONY: sram-gates

sram-gates:
	@rm -rf $(GATES_DIR)
	@mkdir -p $(GATES_DIR)/open $(GATES_DIR)/rtl
	@$(design_period_ns) > $(GATES_DIR)/period_ns.txt || { echo "sram_gates: no single clk period in $(DESIGN_FILE)"; exit 1; }
	@sed "s/\.test_enable *(1'b0)/.test_enable (1'b1)/" $(RTL_DIR)/surface_sram.sv > $(GATES_DIR)/open/surface_sram.sv
	@grep -q "test_enable (1'b1)" $(GATES_DIR)/open/surface_sram.sv || { echo "sram_gates: no test enable to hold open"; exit 1; }
	@printf '%s\n' $(patsubst $(RTL_DIR)/surface_sram.sv,$(GATES_DIR)/open/surface_sram.sv,$(simulation_files)) \
	  $(sram_gate_checker) $(TB_DIR)/utena_spm_tb.sv > $(GATES_DIR)/open/files.f
	@printf '%s\n' $(simulation_files) $(sram_gate_checker) $(TB_DIR)/utena_spm_tb.sv > $(GATES_DIR)/rtl/files.f
	@if $(call workload_run,$(GATES_DIR)/open/files.f,+test=workload +period_ns=$$(cat $(GATES_DIR)/period_ns.txt),$(GATES_DIR)/open/run.log); then \
	  echo "sram_gates: the bench passed with every gate held open"; echo 'SRAM GATES FAIL'; exit 1; fi
	@grep -q 'macro clock edges at a core edge with access 0' $(GATES_DIR)/open/run.log \
	  || { tail -n 20 $(GATES_DIR)/open/run.log; echo "sram_gates: the open gates failed for another reason"; echo 'SRAM GATES FAIL'; exit 1; }
	@echo "sram_gates: the checker fails the gates held open"
	@status=0; run=0; \
	$(sram_gate_runs) > $(GATES_DIR)/runs.txt || exit 1; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(GATES_DIR)/rtl/run_$$run.log; \
	  if $(call workload_run,$(GATES_DIR)/rtl/files.f,$$plusargs +period_ns=$$(cat $(GATES_DIR)/period_ns.txt),$$log) && grep -qx 'BENCH PASS' $$log; then \
	    echo "$$plusargs: $$(grep -c '^REVIEW .* edges' $$log) macros, passed"; \
	  else echo "$$plusargs: failed, see $$log"; status=1; fi; \
	done < $(GATES_DIR)/runs.txt; \
	[ $$run -eq 12 ] || { echo "sram_gates: $$run bench runs, not 12"; status=1; }; \
	if [ $$status -eq 0 ]; then echo 'SRAM GATES PASS'; else echo 'SRAM GATES FAIL'; exit 1; fi
