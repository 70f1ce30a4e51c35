# Scan chain targets

SCAN_DIR = $(FLOW_ROOT)/build/scan
SCAN_OPENROAD = openroad -no_init -exit -threads 4
SCAN_SOURCE_DB ?= $(STAGE_DIR)/3_2_global.odb
SCAN_DB ?= $(SCAN_DIR)/3_2_global.odb
SCAN_CHAIN_FILE ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_FAULT ?= swap
SCAN_FAULT_CHAIN ?= 1

.PHONY: scan-stitch-copy scan-sim scan-sim-fault scan-check-copy

# Stitch a copy of the unstitched global placement into build/scan
scan-stitch-copy:
	@test -f $(SCAN_SOURCE_DB) || { echo "scan-stitch-copy: $(SCAN_SOURCE_DB) is missing; run make place first"; exit 1; }
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_SOURCE_DB) $(SCAN_DIR)/source.odb
	STAGE_DIR=$(SCAN_DIR) SCAN_SOURCE_DB=$(SCAN_DIR)/source.odb \
	    $(SCAN_OPENROAD) tests/cases/scan_stitch_copy.tcl > $(SCAN_DIR)/stitch.log 2>&1 || { tail -n 20 $(SCAN_DIR)/stitch.log; exit 1; }
	@grep '^scan: ' $(SCAN_DIR)/stitch.log

# Shift a pattern through every chain of a stitched database
scan-sim:
	scripts/scan_shift_sim.sh $(SCAN_DB) $(SCAN_CHAIN_FILE) $(SCAN_DIR)/sim

# Show the simulation failing on a broken chain (SCAN_FAULT swap, cut, or
# lockup with SCAN_FAULT_CHAIN 0)
scan-sim-fault:
	mkdir -p $(SCAN_DIR)/fault
	SCAN_FAULT_SOURCE_DB=$(SCAN_DB) SCAN_FAULT_DB=$(SCAN_DIR)/fault/broken.odb SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) \
	    SCAN_FAULT=$(SCAN_FAULT) SCAN_FAULT_CHAIN=$(SCAN_FAULT_CHAIN) \
	    $(SCAN_OPENROAD) tests/cases/scan_break_link.tcl > $(SCAN_DIR)/fault/break.log 2>&1 || { tail -n 20 $(SCAN_DIR)/fault/break.log; exit 1; }
	@grep '^fault: ' $(SCAN_DIR)/fault/break.log
	@scripts/scan_shift_sim.sh $(SCAN_DIR)/fault/broken.odb $(SCAN_CHAIN_FILE) $(SCAN_DIR)/fault/sim > $(SCAN_DIR)/fault/sim.log 2>&1 || true
	@grep 'FAIL' $(SCAN_DIR)/fault/sim.log || true
	@if grep -q '^scan_shift: FAIL chain $(SCAN_FAULT_CHAIN),' $(SCAN_DIR)/fault/sim/sim.log \
	    && ! grep -q '^scan_shift: PASS chain $(SCAN_FAULT_CHAIN),' $(SCAN_DIR)/fault/sim/sim.log \
	    && tail -n 1 $(SCAN_DIR)/fault/sim.log | grep -q '^scan_shift: FAIL'; then \
	    echo "scan-sim-fault: the simulation failed on broken chain $(SCAN_FAULT_CHAIN), as it must"; \
	else \
	    echo "scan-sim-fault: the simulation did not catch the broken chain"; exit 1; \
	fi

# Legalize the stitched copy and hold it to the floorplan check
scan-check-copy:
	STAGE_DIR=$(SCAN_DIR) $(SCAN_OPENROAD) flow/legalize.tcl > $(SCAN_DIR)/legalize.log 2>&1 || { tail -n 20 $(SCAN_DIR)/legalize.log; exit 1; }
	STAGE_DIR=$(SCAN_DIR) CHECK_DB=$(SCAN_DIR)/3_3_legal.odb SCAN_STITCH_TCL=flow/scan_stitch.tcl \
	    $(SCAN_OPENROAD) scripts/check_floorplan.tcl
