# Rubicon-SFP build

SIGNOFF_CONFIG := signoff/rubicon_sfp.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test bench mutants model signoff signoff-scan-sim ci clean

all: test

include $(sort $(wildcard mk/*.mk))

# Run the bench and its checks through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_bench

# Run the bench with coverage and mutants as well
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_test

# Run what CI runs: the bench with its mutants, then the flow through placement
ci: test xcheck xcheck-fault ci-flow ci-strap-feeds check-strap-currents-fault

# Rebuild everything to GDS and run the whole sign-off, then the
# project's own checks of what the command does not measure; beside them
# the kit-update ECO on the frozen database and its own sign-off
OWN_CHECKS ?= signoff-scan-sim xcheck xcheck-layout checks check-dont-use check-strap-feeds check-strap-currents

# Shift through every chain of the final database
signoff-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(ROUTE_DIR)/6_final.odb SCAN_CHAIN_FILE=$(STAGE_DIR)/scan_chains.txt

# The ECO level builds from the frozen GDS's database while the frozen
# level is signed off: the two use different folders, and 8 sign-off jobs
# and the ECO's 6 threads fit the 15 cores. The ECO's output is shown once
# it ends.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff > build/eco_signoff.log 2>&1 & eco=$$!; \
	echo "make signoff: the ECO level runs beside the frozen level, log in build/eco_signoff.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check FAILED"; status=1; }; \
	done; \
	wait $$eco || { echo "make signoff: eco-signoff FAILED"; status=1; }; \
	cat build/eco_signoff.log; \
	exit $$status

clean:
	rm -rf build/*
