# Global routing and the clock balancing on the routes

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set reports $env(STAGE_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
open_stage 4_1_cts

route_settings

# Put a buffer at every port
# Sign-off wants a buffer or pad between each switching port and the logic;
# 87 ports met flops and gates directly (run tap_centre). The clock ports
# are skipped, since their first cells are the trunks' drivers. The test
# pins are free in the flow's constraints, so they are buffered too.
puts "route: buffering the ports"
buffer_ports -inputs -outputs -buffer_cell $env(PORT_BUFFER)

# Repair slew and capacitance with a wide margin on placement estimates
# Repair on the global routes reroutes the grid once for every net that it
# changes, so with a wide margin there it had not finished its first round
# of 63,000 nets after 15 minutes. The margin here leaves room for the
# detours round the macros and for the antenna diodes, so that the repairs
# on the routes below see only the nets that the estimate missed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
puts "route: repairing slew and capacitance on placement estimates"
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
detailed_placement
check_placement -verbose

# Route
set congestion $reports/congestion_balanced.rpt
file delete $congestion
puts "route: global route"
global_route -congestion_report_file $congestion -allow_congestion -verbose
check_bank_phase
estimate_parasitics -global_routing

# Balance the clock groups again on the routes
source $env(FLOW_ROOT)/flow/clock_trunk.tcl
puts "route: balancing the clock groups on the routes"
rebalance_groups $congestion
read_constraints
report_stage routed

# Repair slew and capacitance on the routes
puts "route: repairing slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10
reroute_changes $congestion

# Keep the routed and balanced database, from which the repairs start
save_stage 5_0_grt_balanced
if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "route: global route left congestion, see $congestion"
} else {
    puts "route: no congestion left"
}

# Repair on the same routes
source $env(FLOW_ROOT)/flow/grepair.tcl
