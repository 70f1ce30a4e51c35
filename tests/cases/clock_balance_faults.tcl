# Clock balance faults on global routes

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
route_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $env(FLOW_ROOT)/flow/clock_trunk.tcl

# Route as the stage does
puts "fault: global route"
global_route -allow_congestion
estimate_parasitics -global_routing

switch $env(BALANCE_FAULT) {
    unpadded_group {
        # Strip the balancing buffers of the group with the most and change
        # nothing on the routes
        load_groups
        set most [lindex $::trunk_groups 0]
        foreach group $::trunk_groups {
            if {[setting_delay [group_setting $group]] > [setting_delay [group_setting $most]]} { set most $group }
        }
        unset_dont_touch [get_nets clknet_tap_*]
        global_route -start_incremental
        set_setting $most [list [lindex [group_setting $most] 0] {}]
        global_route -end_incremental -allow_congestion
        set ::reroute_passes 1
        puts "fault: [dict get $most name] lost its [llength [dict get $most pads]] balancing buffers"
    }
    lost_groups {
        # Drop the record of the groups that the clock stage kept
        [odb::dbStringProperty_find [ord::get_db_block] trunk_groups] setValue ""
        puts "fault: the groups are no longer recorded"
    }
    default {
        error "fault: unknown BALANCE_FAULT $env(BALANCE_FAULT)"
    }
}

# Rebalance and expect the builder to stop
if {[catch {rebalance_groups $env(STAGE_DIR)/fault_congestion.rpt} message]} {
    puts "fault: rebalance_groups stopped: $message"
    if {[regexp {clock_trunk: .*(spread above|holds no trunk groups)} $message]} {
        puts "fault: $env(BALANCE_FAULT) was caught, as it must be"
        exit 0
    }
    puts "fault: $env(BALANCE_FAULT) stopped the rebalance for another reason"
    exit 1
}
puts "fault: $env(BALANCE_FAULT) was not caught"
exit 1
