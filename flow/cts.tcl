# Clock tree

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
open_stage 3_4_repair
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_stage placed

# Split inverters at the sinks
repair_clock_inverters

# Build the trunks and the local trees of core_clk and ctl_clk
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $env(FLOW_ROOT)/flow/clock_trunk.tcl
puts "cts: building the trunks and trees"
build_clock_trunks

# Legalize the clock buffers
# The clocks are propagated ahead of the estimate, which skips ideal
# clock nets and would leave the new tree without wires.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Budget the ports against the built tree
read_constraints
report_stage tree

# Repair setup and hold at both corners
puts "cts: repairing setup and hold"
repair_timing -setup -hold \
    -setup_margin $env(SETUP_SLACK_MARGIN) \
    -hold_margin $env(HOLD_SLACK_MARGIN)

# Legalize the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_clock_cells
report_stage cts

save_stage 4_1_cts
