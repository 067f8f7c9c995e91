# Scan shift of the routed netlist, included by the top Makefile

SCAN_DIR = $(CHECK_DIR)/scan
scan_netlist = $(LAYOUT_DIR)/6_final.v
scan_cell_models = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
scan_sources = $(TB_DIR)/slink_phy_feed_pkg.sv views/fakeram7_256x256_model.sv views/slink_phy_model.sv
scan_verdict = if [ $$status -eq 0 ] && tail -n 1 $(1) | grep -qx 'SCAN SHIFT PASS'; then \
  echo 'SCAN SHIFT PASS'; else echo 'SCAN SHIFT FAIL'; exit 1; fi

.PHONY: scan-shift

# The kit's models name only the RVT cells, so each file is copied under the
# LVT and SLVT names that the netlist uses. The netlist is copied first, so
# a layout run that rewrites it cannot change it between trace and run.
# The check must fail on the damaged copy, on exactly the chains it broke,
# and its trace must tell the stray flops from the spares there, before its
# verdict on the real netlist counts.
scan-shift:
	$(call need,$(scan_netlist))
	@test -n '$(scan_cell_models)' || { echo "no cell models under $(FLOW_HOME)"; echo 'SCAN SHIFT FAIL'; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/cells $(SCAN_DIR)/damaged $(SCAN_DIR)/final
	@cp $(scan_netlist) $(SCAN_DIR)/final/netlist.v
	@for model in $(scan_cell_models); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_DIR)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done

	@python3 scripts/scan_chains.py damage flow/settings.tcl $(SCAN_DIR)/final/netlist.v $(SCAN_DIR)/damaged/netlist.v \
	  $(SCAN_DIR)/damaged/expected_trace.txt > $(SCAN_DIR)/damaged/broken_chains.txt
	@for run in damaged final; do \
	  python3 scripts/scan_chains.py trace flow/settings.tcl $(SCAN_DIR)/$$run/netlist.v $(SCAN_DIR)/$$run \
	    > $(SCAN_DIR)/$$run/trace.log || { cat $(SCAN_DIR)/$$run/trace.log; echo 'SCAN SHIFT FAIL'; exit 1; }; \
	  { ls $(SCAN_DIR)/cells/*.v; \
	    printf '%s\n' $(scan_sources) $(SCAN_DIR)/$$run/netlist.v $(TB_DIR)/scan_shift_tb.sv; } > $(SCAN_DIR)/$$run/files.f; \
	done

	@while read -r expect line; do \
	  if grep -qxF -- "$$line" $(SCAN_DIR)/damaged/chains.txt; then found=present; else found=absent; fi; \
	  [ "$$found" = "$$expect" ] || { echo "trace of the damaged netlist: '$$line' is $$found"; echo 'SCAN SHIFT FAIL'; exit 1; }; \
	done < $(SCAN_DIR)/damaged/expected_trace.txt
	@echo "Trace of the damaged netlist reports the stray flops and keeps the spares apart"
	@if $(call scan_shift,$(SCAN_DIR)/damaged/files.f,$(SCAN_DIR)/damaged,$(SCAN_DIR)/damaged/run.log); then \
	  echo "scan shift passed the damaged netlist"; echo 'SCAN SHIFT FAIL'; exit 1; fi
	@tail -n 1 $(SCAN_DIR)/damaged/run.log | grep -qx 'SCAN SHIFT FAIL' \
	  || { tail -n 20 $(SCAN_DIR)/damaged/run.log; echo "scan shift did not finish on the damaged netlist"; echo 'SCAN SHIFT FAIL'; exit 1; }
	@grep -E '^chain [0-9]+ .*FAIL' $(SCAN_DIR)/damaged/run.log | cut -d ' ' -f 2 | paste -sd ' ' \
	  | diff -q - $(SCAN_DIR)/damaged/broken_chains.txt > /dev/null \
	  || { cat $(SCAN_DIR)/damaged/run.log; echo "scan shift failed other chains than the damaged $$(cat $(SCAN_DIR)/damaged/broken_chains.txt)"; \
	       echo 'SCAN SHIFT FAIL'; exit 1; }
	@echo "Damaged netlist fails on chains $$(cat $(SCAN_DIR)/damaged/broken_chains.txt), as it must"

	@cat $(SCAN_DIR)/final/trace.log
	@$(call scan_shift,$(SCAN_DIR)/final/files.f,$(SCAN_DIR)/final,$(SCAN_DIR)/final/run.log); status=$$?; \
	  tail -n 40 $(SCAN_DIR)/final/run.log | grep -vx 'SCAN SHIFT [A-Z]*'; \
	  $(call scan_verdict,$(SCAN_DIR)/final/run.log)

# Shift timing of every scan chain segment on the routed layout, at SS and FF
# Its verdict counts only after it has failed the damaged copy with every
# miss listed for it. For the ECO layout, SCAN_TIMING_SDC names the ECO's
# constraints after the shift ones, as its sign-off does.
SCAN_TIMING_DIR = $(CHECK_DIR)/scan_timing
SCAN_TIMING_SDC ?= constraints/utena_spm_shift.sdc
scan_timing_damage := tests/cases/scan_timing_damage.tcl
scan_timing_misses := tests/cases/scan_timing_bad.misses
scan_timing_run = $(layout_env) SCAN_TIMING_SDC="$(SCAN_TIMING_SDC)" $(PNR) $(PNR_FLAGS) flow/scan_timing.tcl

.PHONY: scan-timing
scan-timing:
	$(call need,$(addprefix $(LAYOUT_DIR)/6_final.,odb spef) $(SCAN_TIMING_SDC) $(scan_timing_damage) $(scan_timing_misses))
	@test -s $(scan_timing_misses) || { echo "$(scan_timing_misses) is empty"; echo 'SCAN TIMING FAIL'; exit 1; }
	@rm -rf $(SCAN_TIMING_DIR)
	@mkdir -p $(SCAN_TIMING_DIR)

	@if SCAN_TIMING_DAMAGE=$(scan_timing_damage) SCAN_TIMING_REPORT=$(SCAN_TIMING_DIR)/scan_timing_bad.rpt \
	  $(scan_timing_run) > $(SCAN_TIMING_DIR)/scan_timing_bad.log 2>&1; then \
	  echo "scan timing passed the damaged copy"; echo 'SCAN TIMING FAIL'; exit 1; fi
	@while read -r miss; do \
	  grep -qF -- "$$miss" $(SCAN_TIMING_DIR)/scan_timing_bad.rpt 2>/dev/null \
	    || { echo "scan timing missed in the damaged copy: $$miss"; tail -n 5 $(SCAN_TIMING_DIR)/scan_timing_bad.log; \
	         echo 'SCAN TIMING FAIL'; exit 1; }; \
	done < $(scan_timing_misses)
	@echo "scan timing rejects the damaged copy with its $$(wc -l < $(scan_timing_misses)) misses"

	@SCAN_TIMING_REPORT=$(SCAN_TIMING_DIR)/scan_timing.rpt $(scan_timing_run) > $(SCAN_TIMING_DIR)/scan_timing.log 2>&1; \
	  status=$$?; \
	  if [ -f $(SCAN_TIMING_DIR)/scan_timing.rpt ]; then cat $(SCAN_TIMING_DIR)/scan_timing.rpt; \
	  else tail -n 20 $(SCAN_TIMING_DIR)/scan_timing.log; fi; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(SCAN_TIMING_DIR)/scan_timing.rpt 2>/dev/null | grep -qx 'SCAN TIMING PASS'; then \
	    tail -n 1 $(SCAN_TIMING_DIR)/scan_timing.rpt 2>/dev/null | grep -qx 'SCAN TIMING FAIL' || echo 'SCAN TIMING FAIL'; exit 1; fi
