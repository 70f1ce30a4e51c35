# Check session

source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

proc check_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "setting $name is not in the environment" }
    return $::env($name)
}

proc area_um2 {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Read the database named by CHECK_DB, with no timing
proc open_check_database {} {
    set path [check_setting CHECK_DB]
    if {![file readable $path]} { error "database $path is missing" }
    read_db $path
    if {[ord::get_db_block] eq "NULL"} { error "database $path holds no block" }
    puts "session: read $path"
    return $path
}

# A clock has a tree once its port drives a few buffers instead of its sinks.
proc clock_tree_state {} {
    set block [ord::get_db_block]
    set built {}
    set ideal {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $pin]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock $name has no port net" }
            if {[llength [[$term getNet] getITerms]] <= 8} {
                lappend built $name
            } else {
                lappend ideal $name
            }
        }
    }
    if {[llength $built] && [llength $ideal]} { error "clocks [join $built {, }] have a tree but [join $ideal {, }] have none" }
    return [expr {[llength $built] > 0}]
}

# Read the libraries, the database and the flow's constraints as the flow
# stages do, and estimate parasitics from global routes where there are any
proc open_check_timing {} {
    read_libraries
    set path [open_check_database]
    prepare_timing
    set tree [clock_tree_state]

    # Propagate the clocks before the estimate, which skips ideal clock nets
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(CHECK_SPEF_SLOW)]} {
        foreach corner {slow fast} {
            set spef $::env(CHECK_SPEF_[string toupper $corner])
            if {![file readable $spef]} { error "parasitics $spef are missing" }
            read_spef -corner $corner $spef
        }
        set source "extraction"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set source "global routes"
    } else {
        estimate_parasitics -placement
        set source "placement"
    }

    # Count port delays from the built tree, as the flow does after it
    if {$tree} {
        read_constraints
        set clocks "propagated"
    } else {
        set clocks "ideal"
    }
    puts "session: clocks $clocks, parasitics from $source"
    return $tree
}

proc report_slack {} {
    puts [format "timing: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
