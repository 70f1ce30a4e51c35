# Clock tree and routing setup

# Read the SDC again once the tree exists, so that the port delays count
# from the registers' mean clock arrival and not from the clock port.
proc read_constraints {} {
    set ::clock_tree_built 1
    foreach path $::env(FLOW_SDC_FILES) {
        read_sdc $path
    }
    set_propagated_clock [all_clocks]
}

# Routing layers and the room reserved on them
# Signals stay off met5, which carries the grid. The adjustments are set
# after placement, because the placer reads them too and packs the cells
# around them.

proc route_settings {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

# Legalize and reroute what a repair changed
proc reroute_changes {congestion} {
    global_route -start_incremental
    detailed_placement
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion

    # Estimate on placement once before the routes again. The estimate on
    # the routes alone leaves the nets that the repair changed in a state
    # that the next repair stops on (EST-0104).
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc report_stage {stage} {
    set reports $::env(STAGE_DIR)/reports
    file mkdir $reports

    # Print slack at both corners
    set setup [sta::worst_slack -max -corner slow]
    set setup_total [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set hold_total [sta::total_negative_slack -min -corner fast]
    puts [format "timing: %s setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns, TNS %.3f ns at fast" \
        $stage $setup $setup_total $hold $hold_total]

    # Count hold buffers against the standard cells
    set cells 0
    set cell_area 0.0
    set buffers 0
    set buffer_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
    puts [format "cells: %s %d standard cells, %.0f um2; %d hold buffers, %.0f um2 (%.2f%%)" \
        $stage $cells $cell_area $buffers $buffer_area [expr {100.0 * $buffer_area / $cell_area}]]

    # Print the tree's skew and latency
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
    report_clock_latency -digits 3

    # Keep the worst paths
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_hold.rpt
    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end > $reports/${stage}_setup_endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area
}

proc save_picture {} {
    file mkdir [file dirname $::env(IMAGE_FILE)]
    save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
    puts "image: wrote $::env(IMAGE_FILE)"
}

# Add diodes on the nets that break the antenna rule
# Dont-touch nets take diodes too: the nets from the SRAM input drivers to
# their pins, held so that no repair removes a driver, and the clock trunk
# nets, held because repair on their non-default rule stops the flow. Both
# are released for the diodes alone and held again after them. Return 0
# if the repair stopped, for example on congestion in its own reroute.
proc repair_antenna_nets {iterations ratio_margin} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin $ratio_margin -allow_congestion} message]
    foreach net $held { $net setDoNotTouch 1 }
    check_placement -verbose
    global_connect
    if {$failed} {
        puts "route: WARNING antenna repair stopped: $message"
        return 0
    }
    return 1
}

# Print the diodes and the most on one net
proc report_diodes {stage} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *diode* [[$inst getMaster] getName]]} continue
        incr total
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict incr counts [$net getName] }
        }
    }
    set most 0
    set worst ""
    dict for {name count} $counts { if {$count > $most} { set most $count; set worst $name } }
    puts "diodes: $stage $total on [dict size $counts] nets, at most $most on one net ($worst)"
}

# Overflow that the detailed route may start from
# The gcell across a bank's top edge has no vertical room, since the macro
# covers most of it, so the driver net of a top address pin overflows there
# on every global route, while the detailed router reaches the pin from the
# free part. Every overflowing gcell must straddle a macro edge, and every
# net in it must end on a pin of that macro at most 30 um from the gcell,
# the reach of the SRAM input drivers; anything else, or a report that
# cannot be read in full, is an error. Return the count.
proc check_pin_overflow {congestion} {
    set macros [dict values [find_macros]]
    set reach [dbu 30.0]
    set handle [open $congestion]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline {srcs: ([^\n]*)\n[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
    set count [regexp -all {violation type} $text]
    if {[llength $entries] / 6 != $count || $count == 0} {
        error "route: cannot read every entry of $congestion ($count entries, [expr {[llength $entries] / 6}] read)"
    }
    foreach {-> sources x0 y0 x1 y1} $entries {
        set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        set macro ""
        foreach inst $macros {
            set edge [$inst getBBox]
            set overlaps [expr {[$edge xMin] < [lindex $box 2] && [$edge xMax] > [lindex $box 0]
                && [$edge yMin] < [lindex $box 3] && [$edge yMax] > [lindex $box 1]}]
            set inside [expr {[$edge xMin] <= [lindex $box 0] && [$edge xMax] >= [lindex $box 2]
                && [$edge yMin] <= [lindex $box 1] && [$edge yMax] >= [lindex $box 3]}]
            if {$overlaps && !$inside} { set macro $inst }
        }
        if {$macro eq ""} {
            error "route: global route left congestion away from the macro edges at ($x0, $y0), detailed route is not started"
        }
        foreach source [regexp -all -inline {net:(\S+)} $sources] {
            if {[string match net:* $source]} continue
            set net [[ord::get_db_block] findNet $source]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ ""} $source]] }
            set reaches 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $macro} continue
                    set pin [$iterm getBBox]
                    if {[$pin xMax] >= [lindex $box 0] - $reach && [$pin xMin] <= [lindex $box 2] + $reach
                            && [$pin yMax] >= [lindex $box 1] - $reach && [$pin yMin] <= [lindex $box 3] + $reach} { set reaches 1 }
                }
            }
            if {!$reaches} {
                error "route: net $source overflows at ($x0, $y0) without a pin of [$macro getName] within 30 um, detailed route is not started"
            }
        }
    }
    return $count
}

# The bank tops must lie 0.5 to 1.5 um into a cell of the global router's
# grid, as the macro placement assumed (see flow/macros.tcl); an error if
# the grid is missing or the router laid it otherwise.
proc check_bank_phase {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "route: no global-routing grid to check the bank tops against" }
    set lines [$grid getGridY]
    if {[llength $lines] < 2} { error "route: global-routing grid has [llength $lines] rows" }
    dict for {name inst} [find_macros] {
        if {![string match bank* $name]} continue
        set top [[$inst getBBox] yMax]
        set below [lindex $lines 0]
        foreach line $lines { if {$line <= $top} { set below $line } }
        set phase [microns [expr {$top - $below}]]
        if {$phase < 0.5 || $phase > 1.5} {
            error [format "route: %s top lies %.3f um into its global-routing cell, 0.5 to 1.5 um planned" $name $phase]
        }
    }
    puts "route: bank tops lie [format %.3f $phase] um into their global-routing cells"
}

# Legalize the changed cells of an ECO or repair round with every other cell
# locked, so that only these move. The tie cells' padding (npc.2 beside some
# cells) holds for the cells that move. It is cleared before the check, since
# the locked cells were placed and routed in earlier stages, and the antenna
# repair puts diodes beside tie cells, which the padding check would count
# although no rule is broken (the rule itself is judged by the sign-off DRC).
proc legalize_changed {changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    global_connect
}
