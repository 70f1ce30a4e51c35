# Rubicon-SFP flow settings

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_ROOT

# Design
export DESIGN_NAME = rubicon_sfp
export DESIGN_NICKNAME = rubicon_sfp
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/constraints/rubicon_sfp_flow.sdc
export FLOW_SDC_FILES = $(SDC_FILE)
export WORK_HOME ?= $(FLOW_ROOT)/build/orfs
export STAGE_DIR ?= $(FLOW_ROOT)/build/flow

# Kit and SRAM views
export KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export VIEWS_DIR = $(FLOW_ROOT)/build/views
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Cells
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Corners
# The SRAMs have a typical view only, so it stands in both corners and the
# SDC derates it by 10%.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Keep the module hierarchy, so that lanes keep their own pipeline
# registers and the cells their module names for the region guides.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 12660

# Map with ABC's area script, which maps for delay, and with no adder
# cells, which take 1.2 ns each at the slow corner.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export CORE_UTILIZATION = 45
export UTILIZATION_BAND = 1.5
export MACRO_HALO = 10
export TABLE_SPACING = 40
export TABLE_NORTH_GAP = 40

# Scan
# The chains are stitched by location after global placement, by the
# script that SCAN_STITCH_TCL names.
export SCAN_STITCH_TCL ?= $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 4

# Power grid
export RAIL_WIDTH = 0.48
export STRAP_WIDTH_MET4 = 1.6
export STRAP_PITCH_MET4 = 120
export STRAP_WIDTH_MET5 = 6.4
export STRAP_PITCH_MET5 = 90

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export FANOUT_TREE_LIMIT = 1000
export NARROW_GAP = 60

# Repair
export SRAM_DRIVER = sky130_fd_sc_hd__buf_4
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export MAX_ROUTING_LAYER = met4
export MIN_ROUTING_LAYER = met1
export NUM_CORES ?= 8

# Fill
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
