# Fill and final views

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
open_stage $env(FINAL_SOURCE)

# Fill the empty sites
# Fill cells carry only the rails, so they cannot break the routed wires.
filler_placement $env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the views before extraction, which drops the router's patches
save_stage 6_final
write_def $env(STAGE_DIR)/6_final.def
write_verilog $env(STAGE_DIR)/6_final.v
write_sdc -no_timestamp $env(STAGE_DIR)/6_final.sdc

# Time on extracted wires at both corners
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $env(STAGE_DIR)/6_final.spef
read_constraints
report_stage final
report_power -corner slow
save_picture
