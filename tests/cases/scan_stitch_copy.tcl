# Scan stitch on a copy of the global placement

source $env(FLOW_ROOT)/flow/common.tcl
read_libraries
read_db $env(SCAN_SOURCE_DB)
prepare_timing
puts "stitch: opened $env(SCAN_SOURCE_DB)"

source $env(FLOW_ROOT)/flow/scan_stitch.tcl

save_stage 3_2_global
