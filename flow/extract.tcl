# Parasitics of the routed database

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
open_stage $env(EXTRACT_SOURCE)
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $env(STAGE_DIR)/$env(EXTRACT_SOURCE).spef.tmp
file rename -force $env(STAGE_DIR)/$env(EXTRACT_SOURCE).spef.tmp $env(STAGE_DIR)/$env(EXTRACT_SOURCE).spef
puts "extract: wrote $env(EXTRACT_SOURCE).spef"
