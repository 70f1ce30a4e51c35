# Project checks on a flow database

CHECKS_DIR = $(FLOW_ROOT)/build/checks
CHECKS_OPENROAD = openroad -no_init -exit -threads 2
CHECK_DB ?= $(ROUTE_DIR)/6_final.odb
CHECK_FAULT_DB ?= $(FLOW_ROOT)/build/route/4_1_cts.odb
CHECK_FAULT_DIR = $(CHECKS_DIR)/faults

.PHONY: checks check-hold-share check-utilization check-port-clocks \
    checks-fault check-hold-share-fault check-utilization-fault check-port-clocks-fault

checks: check-hold-share check-utilization check-port-clocks

check-hold-share:
	CHECK_DB=$(CHECK_DB) $(CHECKS_OPENROAD) scripts/report_hold_share.tcl

check-utilization:
	CHECK_DB=$(CHECK_DB) $(CHECKS_OPENROAD) scripts/report_utilization.tcl

# Time the port registers on the routed wires, extracted with the slow
# corner's maximum and the fast corner's minimum rules. The global routes'
# estimate put u_input/pin_gray[0] 0.547 ns before the mean at ss, where
# extraction gives 0.279 ns, and the farthest port register 0.286 ns
# (run table_group).
PORT_CLOCKS_DIR = $(CHECKS_DIR)/port_clocks
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

check-port-clocks:
	mkdir -p $(PORT_CLOCKS_DIR)
	EXTRACT_DB=$(CHECK_DB) EXTRACT_RULES=$(RCX_RULES).max.calibre EXTRACT_SPEF=$(PORT_CLOCKS_DIR)/slow.spef \
	    $(CHECKS_OPENROAD) flow/kit_extract.tcl > $(PORT_CLOCKS_DIR)/extract_slow.log 2>&1
	EXTRACT_DB=$(CHECK_DB) EXTRACT_RULES=$(RCX_RULES).min.calibre EXTRACT_SPEF=$(PORT_CLOCKS_DIR)/fast.spef \
	    $(CHECKS_OPENROAD) flow/kit_extract.tcl > $(PORT_CLOCKS_DIR)/extract_fast.log 2>&1
	CHECK_DB=$(CHECK_DB) CHECK_SPEF_SLOW=$(PORT_CLOCKS_DIR)/slow.spef CHECK_SPEF_FAST=$(PORT_CLOCKS_DIR)/fast.spef \
	    CHECK_OUT=$(PORT_CLOCKS_DIR) $(CHECKS_OPENROAD) scripts/report_port_clocks.tcl

# Show each check failing on a database with a known fault
checks-fault: check-hold-share-fault check-utilization-fault check-port-clocks-fault

# Run a check on a faulty database: $(1) database, $(2) settings, $(3)
# script, $(4) the FAIL line that the fault must cause
define check_fault
	@CHECK_DB=$(1) $(2) $(CHECKS_OPENROAD) $(3) > $(1:.odb=.log) 2>&1; echo $$? > $(1:.odb=.status)
	@grep "FAIL" $(1:.odb=.log) || true
	@if [ "$$(cat $(1:.odb=.status))" != 0 ] && grep -q "$(4)" $(1:.odb=.log); then \
	    echo "$@: the check failed on the faulty database, as it must"; \
	else \
	    echo "$@: the check did not report the fault"; exit 1; \
	fi
endef

check-hold-share-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	FAULT_SOURCE_DB=$(CHECK_FAULT_DB) FAULT_DB=$(CHECK_FAULT_DIR)/hold_share.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks_hold_share_fault.tcl
	$(call check_fault,$(CHECK_FAULT_DIR)/hold_share.odb,,scripts/report_hold_share.tcl,^hold_share: FAIL hold buffers are)
	FAULT_SOURCE_DB=$(CHECK_FAULT_DB) FAULT_DB=$(CHECK_FAULT_DIR)/hold_names.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks_hold_names_fault.tcl
	$(call check_fault,$(CHECK_FAULT_DIR)/hold_names.odb,,scripts/report_hold_share.tcl,^hold_share: FAIL can't compute)

check-utilization-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	FAULT_SOURCE_DB=$(CHECK_FAULT_DB) FAULT_DB=$(CHECK_FAULT_DIR)/utilization.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks_utilization_fault.tcl
	$(call check_fault,$(CHECK_FAULT_DIR)/utilization.odb,,scripts/report_utilization.tcl,^utilization: FAIL can't compute)

check-port-clocks-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	FAULT_SOURCE_DB=$(CHECK_FAULT_DB) FAULT_DB=$(CHECK_FAULT_DIR)/port_clocks.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks_port_clocks_fault.tcl
	$(call check_fault,$(CHECK_FAULT_DIR)/port_clocks.odb,CHECK_OUT=$(CHECK_FAULT_DIR)/port_clocks,scripts/report_port_clocks.tcl,^port_clocks: FAIL core_clk fast.*pin_gray\[7\])

# Strap-end feeds of sign-off's IR check
# The committed feeds must match the met5 straps of the database, and every
# shorter met5 piece must be joined through met4 to a fed strap.
STRAP_FEEDS = signoff/rubicon_sfp.feeds.toml
STRAP_FEEDS_DB ?= $(CHECK_DB)
STRAP_FEEDS_FAULT_DB ?= $(STAGE_DIR)/2_6_pdn.odb
strap_feeds = FEED_DB=$(1) FEED_CONFIG=$(2) FEED_INCLUDE=signoff/rubicon_sfp.limits.toml FEED_CHECK=$(3) \
    $(CHECKS_OPENROAD) scripts/write_strap_feeds.tcl

.PHONY: strap-feeds check-strap-feeds check-strap-feeds-fault ci-strap-feeds

strap-feeds:
	$(call strap_feeds,$(STRAP_FEEDS_DB),$(STRAP_FEEDS),0)

check-strap-feeds:
	$(call strap_feeds,$(STRAP_FEEDS_DB),$(STRAP_FEEDS),1)

check-strap-feeds-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	@$(call strap_feeds,$(STRAP_FEEDS_FAULT_DB),tests/cases/strap_feeds_stale.toml,1) > $(CHECK_FAULT_DIR)/strap_feeds_stale.log 2>&1; \
	status=$$?; grep "FAIL\|committed\|database" $(CHECK_FAULT_DIR)/strap_feeds_stale.log | head -4; \
	if [ $$status != 0 ] && grep -q "^strap feeds: FAIL" $(CHECK_FAULT_DIR)/strap_feeds_stale.log; then \
	    echo "$@: the check failed on release 1.1's stale feeds, as it must"; \
	else echo "$@: the check passed stale feeds"; exit 1; fi
	FAULT_SOURCE_DB=$(STRAP_FEEDS_FAULT_DB) FAULT_DB=$(CHECK_FAULT_DIR)/strap_feeds_cut.odb \
	    $(CHECKS_OPENROAD) tests/cases/strap_feeds_cut_joint.tcl
	@$(call strap_feeds,$(CHECK_FAULT_DIR)/strap_feeds_cut.odb,$(STRAP_FEEDS),1) > $(CHECK_FAULT_DIR)/strap_feeds_cut.log 2>&1; \
	status=$$?; grep "no met4 joint" $(CHECK_FAULT_DIR)/strap_feeds_cut.log | head -2; \
	if [ $$status != 0 ] && grep -q "no met4 joint to a strap" $(CHECK_FAULT_DIR)/strap_feeds_cut.log; then \
	    echo "$@: the check failed on a met5 piece cut off from the straps, as it must"; \
	else echo "$@: the check passed a met5 piece with no joint"; exit 1; fi

# The flow's own pdn stage against the committed feeds, and the faults
ci-strap-feeds: legalize
	$(MAKE) --no-print-directory check-strap-feeds STRAP_FEEDS_DB=$(STAGE_DIR)/2_6_pdn.odb
	$(MAKE) --no-print-directory check-strap-feeds-fault
