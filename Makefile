# Rubicon-SFP build

SIGNOFF_CONFIG := signoff/rubicon_sfp.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test bench mutants model signoff ci clean

all: test

include $(sort $(wildcard mk/*.mk))

# Run the bench and its checks through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_bench

# Run the bench with mutants as well
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff_test

# Run what CI runs: the bench with its mutants, then the flow through placement
ci: test ci-flow

# Rebuild everything to GDS and run the whole sign-off
signoff:
	@echo "make signoff: the clock tree, routing and GDS stages are not in the flow yet, so there is nothing to sign off"
	@exit 1

clean:
	rm -rf build/*
