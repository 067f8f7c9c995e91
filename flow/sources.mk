# Source copy with the bench change of release 1.3, included by the top Makefile
#
# tb/ holds the locked testbench, and eco/tb.patch the change of release 1.3
# to it (the STATUS run and the four-state run's STATUS reads). make applies
# the patch to a copy of rtl/ and tb/ under build/eco/src, whose own design
# file names the copy. Every level's bench, sign-off and simulations take
# that design file.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
eco_patches := eco/tb.patch
eco_bench_tests := eco/bench_tests.txt
eco_source_inputs := $(RTL) $(wildcard tb/*.sv tb/cells/*.sv) design.json $(eco_patches) $(eco_bench_tests) scripts/eco_design.py
eco_source_hash := $(call content_hash,$(eco_source_inputs))
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-source eco-bench eco-status-mutants eco-status-check

eco-source: $(ECO_DESIGN)

# The patch must apply exactly, with no offset or fuzz, so that a change to
# the locked bench cannot move it silently.
$(ECO_DESIGN): $(call stale,$(ECO_DESIGN),$(eco_source_hash))
	rm -rf $(ECO_SRC) $@ $@.sha256
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(eco_patches); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; echo "$$patch applies only with an offset"; exit 1; fi; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@ $(eco_bench_tests)
	echo $(eco_source_hash) > $@.sha256

# Bench of the copy
# Every run of the copy's design file must pass, and each mutant of the
# STATUS logic must fail the runs that the patched bench changes.
eco-bench: $(ECO_DESIGN)
	scripts/bench_runs.sh $(ECO_DESIGN) $(ECO_DIR)/bench

eco-status-mutants: $(ECO_DESIGN)
	scripts/status_mutants.sh $(ECO_SRC) $(ECO_DIR)/mutants $(eco_bench_tests)

# The STATUS checker in every run of the copy, and a copy that it must fail
eco-status-check: $(ECO_DESIGN)
	scripts/status_check.sh $(ECO_SRC) $(ECO_DIR)/status_check
