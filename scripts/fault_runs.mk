# Runs of the five faults mended after release 1.5, included by the top Makefile
#
# Sign-off's bench takes twelve runs at most and all twelve are in use, so
# these runs are made here, on the source copy of make eco-source. Each run
# names the patch in tests/cases/ that puts its fault back into a copy, where
# it must fail. The scrub run has no patch. Its shift gap ends with time-high
# words shown on rx_word, so intakes that take rx_word under scan_en end the
# gap with the right time-high value, and the run passes with that fault too.

FAULT_RUNS_DIR := $(BUILD)/fault_runs
fault_runs := \
  "core_reset_short +test=core_reset +case=core_reset_short" \
  "scan_gap +test=scrub +case=scan_gap +shift_cycles=500" \
  "scan_gap +test=scrub +case=scan_gap +shift_cycles=3500" \
  "time_gap +test=time +case=time_gap" \
  "rule_wait +test=time +case=rule_wait" \
  "pair_race +test=time +case=pair_race" \
  "none +test=scrub +shift_cycles=3000"

.PHONY: fault-runs

fault-runs: $(ECO_DESIGN)
	scripts/fault_runs.sh $(ECO_SRC) $(ECO_DESIGN) $(FAULT_RUNS_DIR) $(fault_runs)
