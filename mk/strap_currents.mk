# Strap-end currents

STRAP_CURRENTS_FEEDS ?= signoff/rubicon_sfp.feeds.toml
STRAP_CURRENTS_IR ?= build/signoff/ir
STRAP_CURRENTS_TABLE ?= build/checks/strap_currents.csv
STRAP_CURRENTS_TLEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
STRAP_CURRENTS_CASES = tests/cases/strap_currents
strap_currents = python3 scripts/check_strap_currents.py --tlef $(STRAP_CURRENTS_TLEF)

.PHONY: check-strap-currents check-strap-currents-fault

# Rate the current at each strap end against met5 and a via4 array
# The IR folder must come from a sign-off run fed at the strap ends, since
# the end currents mean nothing with the whole-length feed.
check-strap-currents:
	$(strap_currents) --feeds $(STRAP_CURRENTS_FEEDS) --ir $(STRAP_CURRENTS_IR) --table $(STRAP_CURRENTS_TABLE)

# Run the check on a case that must pass and on one whose VSS west end
# at y 20 carries 31.5 mA against a via4 array rated 29.88 mA
check-strap-currents-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	@$(strap_currents) --feeds $(STRAP_CURRENTS_CASES)/feeds.toml --ir $(STRAP_CURRENTS_CASES)/pass \
	    > $(CHECK_FAULT_DIR)/strap_currents_pass.log 2>&1; \
	status=$$?; grep "^strap_currents: \(PASS\|FAIL\)" $(CHECK_FAULT_DIR)/strap_currents_pass.log; \
	if [ $$status = 0 ] && grep -q "^strap_currents: PASS" $(CHECK_FAULT_DIR)/strap_currents_pass.log; then \
	    echo "$@: the check passed the case within its ratings, as it must"; \
	else echo "$@: the check failed the case within its ratings"; exit 1; fi
	@$(strap_currents) --feeds $(STRAP_CURRENTS_CASES)/feeds.toml --ir $(STRAP_CURRENTS_CASES)/fail \
	    > $(CHECK_FAULT_DIR)/strap_currents_fail.log 2>&1; \
	status=$$?; grep "^strap_currents: \(PASS\|FAIL\)" $(CHECK_FAULT_DIR)/strap_currents_fail.log; \
	if [ $$status = 1 ] && grep -q "^strap_currents: FAIL 1 of 8 ends .*VSS west end at y 20.000 carries 31.500 mA, over via4 29.880 mA" \
	    $(CHECK_FAULT_DIR)/strap_currents_fail.log; then \
	    echo "$@: the check failed the VSS west end over its via4 rating, as it must"; \
	else echo "$@: the check did not report the VSS west end over its via4 rating"; exit 1; fi

# Copy both levels' strap-end currents into the integration guide
.PHONY: supply-table

supply-table:
	python3 scripts/write_supply_table.py --frozen build/checks/strap_currents.csv \
	    --eco build/eco_checks/strap_currents.csv --out doc/integration_supply.rst
