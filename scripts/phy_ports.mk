# PHY port slacks from sign-off's timing, included by the top Makefile

PHY_PORTS_DIR = $(CHECK_DIR)/phy_ports
phy_ports_bad := tests/cases/phy_ports_bad
# Setup into each PHY at SS and hold at FF, in ps, release 1.1's unless a
# layout sets its own
PHY_SETUP_TARGET ?= 60.0
PHY_HOLD_TARGET ?= 8.7

.PHONY: phy-ports

# The tables count only once the script has failed the bad case with exactly
# the misses that the case was written to show.
phy-ports:
	@test -s $(phy_ports_bad).misses || { echo "$(phy_ports_bad).misses is missing or empty"; echo 'PHY PORTS FAIL'; exit 1; }
	@rm -rf $(PHY_PORTS_DIR)
	@mkdir -p $(PHY_PORTS_DIR)

	@if python3 scripts/phy_ports.py $(phy_ports_bad) > $(PHY_PORTS_DIR)/phy_ports_bad.rpt; then \
	  cat $(PHY_PORTS_DIR)/phy_ports_bad.rpt; echo "phy_ports passed the bad case"; echo 'PHY PORTS FAIL'; exit 1; fi
	@grep '^miss: ' $(PHY_PORTS_DIR)/phy_ports_bad.rpt | diff $(phy_ports_bad).misses - \
	  || { cat $(PHY_PORTS_DIR)/phy_ports_bad.rpt; echo "phy_ports gave other misses than the bad case holds"; \
	       echo 'PHY PORTS FAIL'; exit 1; }
	@echo "phy_ports rejects the bad case with its $$(wc -l < $(phy_ports_bad).misses) misses"

	@python3 scripts/phy_ports.py $(SIGNOFF_OUT) signoff/pending phy-ports$(PENDING_SUFFIX) \
	  --setup-target $(PHY_SETUP_TARGET) --hold-target $(PHY_HOLD_TARGET) > $(PHY_PORTS_DIR)/phy_ports.rpt; \
	  status=$$?; cat $(PHY_PORTS_DIR)/phy_ports.rpt; exit $$status
