# Placement repair

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 3_3_legal
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set reports $env(STAGE_DIR)/reports
file mkdir $reports

# Repair slew, capacitance and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5 -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)

# Legalize what repair moved or added
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "timing: setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns at fast" $worst $total $hold]
foreach group {core_clk ctl_clk} {
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 30 \
        -endpoint_path_count 1 -format end > $reports/setup_${group}_endpoints.rpt
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 5 \
        -fields {slew cap fanout} -digits 3 > $reports/setup_${group}_paths.rpt
}
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
report_design_area

save_stage 3_4_repair
