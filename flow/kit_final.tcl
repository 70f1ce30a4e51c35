# Kit update ECO fill and views

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
open_stage 5_3_kit_eco
source $env(KIT_DIR)/setRC.tcl

# Fill the empty sites
filler_placement $env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the views before extraction, which drops the router's patches
save_stage 6_final
write_def $env(STAGE_DIR)/6_final.def
write_verilog $env(STAGE_DIR)/6_final.v
write_sdc -no_timestamp $env(STAGE_DIR)/6_final.sdc

# Time on the updated rules, maximum at slow and minimum at fast
foreach {corner rc} {slow max fast min} {
    exec env EXTRACT_DB=$env(STAGE_DIR)/6_final.odb EXTRACT_RULES=$env(KIT_DIR)/rules/rules.openrcx.sky130A.$rc.calibre \
        EXTRACT_SPEF=$env(STAGE_DIR)/6_final_$corner.spef \
        openroad -no_init -exit $env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $env(STAGE_DIR)/6_final_$corner.spef
}
read_constraints
report_stage kit_final
save_picture
