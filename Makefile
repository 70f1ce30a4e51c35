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

clean:
	rm -rf build/*
