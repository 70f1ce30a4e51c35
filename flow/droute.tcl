# Detailed routing

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set reports $env(STAGE_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
open_stage 5_1_grt
if {![grt::have_routes]} {
    error "route: 5_1_grt.odb holds no global routes"
}

# Start only from an uncongested global route that nearly meets setup
# The router leaves no congestion report when every gcell fits; the one
# kind of overflow let through is described at check_pin_overflow.
set congestion $reports/congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
    set count [check_pin_overflow $congestion]
    puts "route: WARNING $count overflowing gcells, each across a macro edge and crossed only by nets to that macro's pins there"
}
estimate_parasitics -global_routing
read_constraints
set setup [sta::worst_slack -max -corner slow]
if {$setup < $env(ROUTE_SETUP_LIMIT)} {
    error "route: setup WNS $setup ns is below $env(ROUTE_SETUP_LIMIT) ns, detailed route is not started"
}
puts "route: setup WNS $setup ns on the global routes, no congestion"

# Route
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
puts "route: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $env(DROUTE_END_ITERATION)
set violations [drt::detailed_route_num_drvs]
puts "route: $violations DRC violations after detailed route"

# Repair the antennas on the routed wires in this session
# The router's own rounds then reroute only around the new diodes. Done in
# the ECO stage's new session, the rounds left 191 markers and an open
# trunk net (run tap_centre). The global-route repair runs once only, since
# its estimate kept asking for diodes that did not help: up to 55 on one
# 12 um SRAM address net, whose load broke the pin's slew limit.
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "route: $antennas antenna violations after detailed route"
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antenna_nets 1 10
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
        -droute_end_iter $env(DROUTE_END_ITERATION)
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/antennas.rpt]
    puts "route: $violations DRC violations and $antennas antenna violations after antenna round $round"
}

report_diodes droute

# Save before extraction, which drops the router's patches
save_stage 5_2_route
save_picture

# Time on extracted wires
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
read_constraints
report_stage droute

# Leave the verdict on what remains to sign-off
if {$violations > 0} {
    puts "route: WARNING $violations DRC violations remain"
}
