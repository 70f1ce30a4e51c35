# Flow targets

FLOW_RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
VERILOG_FILES ?= $(abspath $(FLOW_RTL_FILES))
include flow/config.mk

export SYNTH_ODB = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_synth.odb
FLOW_STAGE = flow/stage.sh
FLOW_OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
FLOW_COMMON = flow/common.tcl flow/stage.sh
FLOW_SDC = constraints/rubicon_sfp_func.sdc constraints/rubicon_sfp_flow.sdc
FLOW_SRAM_FILES = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)

# Settings that each stage reads
flow_settings = $(foreach name,$(1),$(name)=$($(name)))
FLOW_SYNTH_SETTINGS = $(call flow_settings,DESIGN_NAME DONT_USE_CELLS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_CLOCK_PERIOD_IN_PS ABC_AREA ADDER_MAP_FILE SYNTH_ARGS CORNERS)
FLOW_FLOORPLAN_SETTINGS =
FLOW_MACRO_SETTINGS = $(call flow_settings,MACRO_HALO TABLE_SPACING TABLE_NORTH_GAP)
FLOW_PDN_SETTINGS = $(call flow_settings,RAIL_WIDTH STRAP_WIDTH_MET4 STRAP_PITCH_MET4 STRAP_WIDTH_MET5 STRAP_PITCH_MET5 MACRO_HALO)
FLOW_BLOCKAGE_SETTINGS = $(call flow_settings,NARROW_GAP)
FLOW_PLACE_SETTINGS = $(call flow_settings,PLACE_DENSITY GPL_TIMING_DRIVEN FANOUT_TREE_LIMIT SCAN_STITCH_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER)
FLOW_REPAIR_SETTINGS = $(call flow_settings,SRAM_DRIVER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

.PHONY: views synth floorplan macros pins taps scan pdn blockages place legalize repair flow-image flow-early check-floorplan check-floorplan-fault ci-flow

views:
	@$(FLOW_STAGE) $(STAGE_DIR)/views.stamp "$(SRAM_MACROS)" flow/views.tcl $(FLOW_SRAM_FILES) -- \
	    tclsh flow/views.tcl $(VIEWS_DIR)

synth: views
	@$(FLOW_STAGE) $(STAGE_DIR)/synth.stamp "$(FLOW_SYNTH_SETTINGS)" $(VERILOG_FILES) $(STAGE_DIR)/views.stamp -- \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk clean_synth synth
	@awk '/=== design hierarchy ===/ { found = 1 } found && $$NF == "$(DESIGN_NAME)" { print "synth: " $$1 " cells"; exit }' \
	    $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt

floorplan: synth
	@$(FLOW_STAGE) $(STAGE_DIR)/floorplan.stamp "$(FLOW_FLOORPLAN_SETTINGS)" flow/floorplan.tcl $(FLOW_COMMON) $(STAGE_DIR)/synth.stamp -- \
	    $(FLOW_OPENROAD) flow/floorplan.tcl

macros: floorplan
	@$(FLOW_STAGE) $(STAGE_DIR)/macros.stamp "$(FLOW_MACRO_SETTINGS)" flow/macros.tcl $(FLOW_COMMON) $(STAGE_DIR)/floorplan.stamp -- \
	    $(FLOW_OPENROAD) flow/macros.tcl

pins: macros
	@$(FLOW_STAGE) $(STAGE_DIR)/pins.stamp "" flow/pins.tcl $(FLOW_COMMON) $(STAGE_DIR)/macros.stamp -- \
	    $(FLOW_OPENROAD) flow/pins.tcl

taps: pins
	@$(FLOW_STAGE) $(STAGE_DIR)/taps.stamp "$(MACRO_HALO)" flow/taps.tcl $(FLOW_COMMON) $(STAGE_DIR)/pins.stamp -- \
	    $(FLOW_OPENROAD) flow/taps.tcl

scan: taps
	@$(FLOW_STAGE) $(STAGE_DIR)/scan.stamp "" flow/scan.tcl $(FLOW_COMMON) $(STAGE_DIR)/taps.stamp -- \
	    $(FLOW_OPENROAD) flow/scan.tcl

pdn: scan
	@$(FLOW_STAGE) $(STAGE_DIR)/pdn.stamp "$(FLOW_PDN_SETTINGS)" flow/pdn.tcl flow/pdn_grid.tcl $(FLOW_COMMON) $(STAGE_DIR)/scan.stamp -- \
	    $(FLOW_OPENROAD) flow/pdn.tcl

blockages: pdn
	@$(FLOW_STAGE) $(STAGE_DIR)/blockages.stamp "$(FLOW_BLOCKAGE_SETTINGS)" flow/blockages.tcl $(FLOW_COMMON) $(STAGE_DIR)/pdn.stamp -- \
	    $(FLOW_OPENROAD) flow/blockages.tcl

place: blockages
	@$(FLOW_STAGE) $(STAGE_DIR)/place.stamp "$(FLOW_PLACE_SETTINGS)" flow/place.tcl flow/fanout.tcl $(FLOW_COMMON) $(FLOW_SDC) $(SCAN_STITCH_TCL) $(STAGE_DIR)/blockages.stamp -- \
	    $(FLOW_OPENROAD) flow/place.tcl

legalize: place
	@$(FLOW_STAGE) $(STAGE_DIR)/legalize.stamp "$(MACRO_HALO)" flow/legalize.tcl $(FLOW_COMMON) $(STAGE_DIR)/place.stamp -- \
	    $(FLOW_OPENROAD) flow/legalize.tcl

repair: legalize
	@$(FLOW_STAGE) $(STAGE_DIR)/repair.stamp "$(FLOW_REPAIR_SETTINGS)" flow/repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(STAGE_DIR)/legalize.stamp -- \
	    $(FLOW_OPENROAD) flow/repair.tcl
	@sed -n '/^timing:/p' $(STAGE_DIR)/logs/repair.log

check-floorplan: legalize
	CHECK_DB=$(STAGE_DIR)/3_3_legal.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Show the check failing on a database with known faults
check-floorplan-fault: legalize
	mkdir -p $(STAGE_DIR)/faults
	FAULT_SOURCE_DB=$(STAGE_DIR)/3_3_legal.odb FAULT_DB=$(STAGE_DIR)/faults/faulty.odb \
	    $(FLOW_OPENROAD) tests/cases/floorplan_faults.tcl
	@CHECK_DB=$(STAGE_DIR)/faults/faulty.odb MAX_ROUTING_LAYER=met5 \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(STAGE_DIR)/faults/check.log 2>&1 || true
	@grep "FAIL\|passed" $(STAGE_DIR)/faults/check.log || true
	@if grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(STAGE_DIR)/faults/check.log; then \
	    echo "check-floorplan-fault: the check failed on the faulty database, as it must"; \
	else \
	    echo "check-floorplan-fault: the check did not report the faults"; exit 1; \
	fi

flow-image: repair
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=runs/rubicon_sfp_placed.png $(FLOW_OPENROAD) flow/image.tcl

# Judge the legalized database's constraints and taps
flow-early: legalize
	signoff run signoff/rubicon_sfp.toml --early $(STAGE_DIR)/3_3_legal.odb --out build/signoff_early

ci-flow: legalize check-floorplan check-floorplan-fault flow-early

# Lay the current supply grid on a finished database in place of its own
GRID_SWAP_SOURCE ?= $(ROUTE_DIR)/6_final.odb
GRID_SWAP_DIR ?= $(FLOW_ROOT)/build/grid_swap

.PHONY: grid-swap

grid-swap:
	mkdir -p $(GRID_SWAP_DIR)
	GRID_SWAP_SOURCE=$(GRID_SWAP_SOURCE) GRID_SWAP_DIR=$(GRID_SWAP_DIR) \
	    $(FLOW_OPENROAD) scripts/grid_swap.tcl > $(GRID_SWAP_DIR)/grid_swap.log 2>&1 || { tail -20 $(GRID_SWAP_DIR)/grid_swap.log; exit 1; }
	grep '^grid swap:\|^pdn:' $(GRID_SWAP_DIR)/grid_swap.log
