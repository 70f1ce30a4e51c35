# Repairs on the global routes
# Sourced by the global-route stage, in its own session: the detailed
# router refused guides that an incremental reroute had left on a database
# read back from disk (DRT-0218 on pix_ready), and a fresh global route of
# that database gave other routes than the balanced ones (the ctl_clk port
# net at 0.47 pF and 2 ns of slew). The routed and balanced database is
# still saved first, as 5_0_grt_balanced, for reading.

set congestion $reports/congestion.rpt
file delete $congestion
if {[file exists $reports/congestion_balanced.rpt]} { file copy $reports/congestion_balanced.rpt $congestion }
read_constraints
report_stage balanced

# Add diodes on long nets before timing repair
# Diodes added after the repair broke a clock-gating check and hold on
# the first pass, so the repair now sees them.
# One round only: further rounds on the global routes' estimate stacked up
# to 55 diodes on a 12 um SRAM address net (run tap_centre). What the
# detailed routes still break is repaired on them, in the next stage.
puts "route: antenna repair"
repair_antenna_nets 1 10
reroute_changes $congestion
report_diodes antenna

# Repair the slew that the diodes cause
# Up to nine diodes on one long net left 2.6 ns of slew at global route
# on the clean-checkout run.
puts "route: repairing slew and capacitance after the diodes"
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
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
repair_antenna_nets 1 10
reroute_changes $congestion
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
reroute_changes $congestion

# Time on the global routes
estimate_parasitics -global_routing
read_constraints
check_clock_cells
report_diodes groute
report_stage groute
save_stage 5_1_grt
save_picture

# Hold the clock groups to their limit on the final global routes
load_groups
check_balance global_routing
read_constraints

if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "route: global route left congestion, see $congestion"
} else {
    puts "route: no congestion left"
}
