# Global routing

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set reports $env(STAGE_DIR)/reports
file mkdir $reports

# Legalize and reroute what a repair changed
proc reroute_changes {congestion} {
    global_route -start_incremental
    detailed_placement
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
}

set ::clock_tree_built 1
open_stage 4_1_cts

# Keep signals off met5, which carries the grid
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)

# Reserve room on the lower layers
# These are set here and not before placement, because the placer reads
# them too and packs the cells around them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion $reports/congestion.rpt
file delete $congestion
puts "route: global route"
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing

# Balance the clock groups again on the routes
source $env(FLOW_ROOT)/flow/clock_trunk.tcl
puts "route: balancing the clock groups on the routes"
rebalance_groups $congestion
read_constraints
report_stage routed

# Repair slew and capacitance on the routes
# The wide margins leave room for the antenna diodes, which load the
# same long nets.
puts "route: repairing slew and capacitance"
repair_design -slew_margin 50 -cap_margin 50
reroute_changes $congestion

# Add diodes on long nets before timing repair
# Diodes added after the repair broke a clock-gating check and hold on
# the first pass, so the repair now sees them.
puts "route: antenna repair"
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Repair the slew that the diodes cause
# Up to nine diodes on one long net left 2.6 ns of slew at global route
# on the clean-checkout run.
puts "route: repairing slew and capacitance after the diodes"
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 50
reroute_changes $congestion

# Repair setup and hold on the routes
puts "route: repairing setup and hold"
estimate_parasitics -global_routing
repair_timing -setup -hold \
    -setup_margin $env(SETUP_SLACK_MARGIN) \
    -hold_margin $env(HOLD_SLACK_MARGIN)
reroute_changes $congestion

# Protect the nets that the timing repair rerouted
puts "route: antenna repair after timing repair"
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
reroute_changes $congestion

# Time on the global routes
estimate_parasitics -global_routing
read_constraints
check_clock_cells
report_stage groute
save_stage 5_1_grt
save_picture

if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "route: global route left congestion, see $congestion"
} else {
    puts "route: no congestion left"
}
