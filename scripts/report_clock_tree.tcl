# Clock tree figures at one corner

source $::env(FLOW_ROOT)/scripts/check_session.tcl
source $::env(FLOW_ROOT)/flow/clock_trunk.tcl

# Read one corner only, as sign-off does
set corner [check_setting CLOCK_CORNER]
set libraries [dict create \
    ss $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty [dict get $libraries $corner]
foreach path $::env(ADDITIONAL_LIBS) { read_liberty $path }
open_check_database
prepare_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source "placement"
}
read_constraints
puts [format "clock_tree: %s corner, parasitics from %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner $source \
    [sta::worst_slack -max] [sta::worst_slack -min]]

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# Rising arrival and slew at a pin
proc pin_figures {name} {
    set pin [sta::find_pin $name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    return [list [expr {$arrival eq "INF" || $arrival eq "" ? "" : $arrival}] $slew]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# Register clock pins of each clock
set block [ord::get_db_block]
load_groups
foreach clock {core_clk ctl_clk} {
    set arrivals {}
    set slews {}
    set slowest ""
    set slowest_slew 0.0
    lassign [walk_tree [$block findNet $clock]] sinks leaves cells
    foreach iterm $sinks {
        set name [$iterm getName]
        lassign [pin_figures $name] arrival slew
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        lappend slews $slew
        if {$slew > $slowest_slew} {
            set slowest_slew $slew
            set slowest $name
        }
    }
    lassign [summary $arrivals] low mean high spread
    puts [format "clock_tree: %s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $corner [llength $arrivals] $low $high $mean $spread]
    puts [format "clock_tree: %s %s: largest clock-pin slew %.0f ps at %s" $clock $corner [expr {1000 * $slowest_slew}] $slowest]

    # Count and size the clock cells
    set area 0.0
    set kinds {}
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict incr kinds [regsub {sky130_fd_sc_hd__} [$master getName] ""]
    }
    puts [format "clock_tree: %s: %d cells, %.0f um2: %s" $clock [llength $cells] $area \
        [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] ", "]]

    # Spread of the tap outputs and of the group means
    set short [lindex [split $clock _] 0]
    set taps {}
    foreach inst [$block getInsts] {
        if {[string match tap_${short}_* [$inst getName]]} {
            lassign [pin_figures [[output_term $inst] getName]] arrival slew
            lappend taps $arrival
        }
    }
    lassign [summary $taps] low mean high spread
    puts [format "clock_tree: %s %s: %d taps, output arrival %.3f to %.3f ns, spread %.3f ns" \
        $clock $corner [llength $taps] $low $high $spread]
    set means {}
    set deepest 0
    set deepest_name ""
    foreach group $::trunk_groups {
        if {[dict get $group clock] ne $short} continue
        set values {}
        foreach iterm [lindex [walk_tree [output_net [dict get $group leaf]]] 0] {
            set arrival [lindex [pin_figures [$iterm getName]] 0]
            if {$arrival ne ""} { lappend values $arrival }
        }
        lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

        # Count the balancing buffers of the group and of its tap
        set count [llength [dict get $group pads]]
        for {set index 1} {[$block findInst pad_tap_${short}_[dict get $group tap]_$index] ne "NULL"} {incr index} { incr count }
        if {$count > $deepest} {
            set deepest $count
            set deepest_name [dict get $group name]
        }
    }
    lassign [summary $means] low mean high spread
    puts [format "clock_tree: %s %s: %d groups, means %.3f to %.3f ns, spread %.3f ns; deepest balancing %d buffers (%s)" \
        $clock $corner [llength $means] $low $high $spread $deepest $deepest_name]
}

# Largest slew on the trunk nets
set worst 0.0
set worst_net ""
foreach inst [$block getInsts] {
    if {![regexp {^(trunk|branch|tap)_} [$inst getName]]} continue
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [lindex [pin_figures [$iterm getName]] 1]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [[output_net $inst] getName]
        }
    }
}
puts [format "clock_tree: %s: largest trunk slew %.0f ps on %s" $corner [expr {1000 * $worst}] $worst_net]

# Power by group, the clock network among them
report_power
