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
proc antenna_rounds {label} {
    set reports $::env(STAGE_DIR)/reports
    set antennas [check_antennas -report_file $reports/antennas.rpt]
    puts "route: $antennas antenna violations after $label"
    for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
        repair_antenna_nets 1 10
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
            -droute_end_iter $::env(DROUTE_END_ITERATION)
        set antennas [check_antennas -report_file $reports/antennas.rpt]
        puts "route: [drt::detailed_route_num_drvs] DRC violations and $antennas antenna violations after antenna round $round"
    }
}
antenna_rounds "detailed route"
set violations [drt::detailed_route_num_drvs]
report_diodes droute

# Save before extraction, which drops the router's patches
save_stage 5_2_route

# Repair on the corner extractions, in this session
# Sign-off times the slow corner on the maximum RC rules and the fast one on
# the minimum. The global routes' estimate read 0.62 to 0.80 ns of slew at
# ss where those rules then gave 1.03 to 1.18 ns (1.0 allowed), on ten
# buffer-to-buffer nets that detour round a bank (run table_group), so the
# last slew and timing misses are repaired on the extracted wires. The
# extraction runs in sessions of its own, since here it would drop the
# router's patches, and the repair is routed in this session, since a new
# one reads the trunk's wide wires at the default width and reroutes them.
proc extract_corners {} {
    # Estimate on placement first: the repair stops on corner parasitics
    # read over the global routes' estimate (EST-0104, RSZ-0074)
    estimate_parasitics -placement
    foreach {corner rc} {slow max fast min} {
        exec env EXTRACT_DB=$::env(STAGE_DIR)/5_2_route.odb \
            EXTRACT_RULES=$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre \
            EXTRACT_SPEF=$::env(STAGE_DIR)/5_2_route_$corner.spef \
            openroad -no_init -exit $::env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $::env(STAGE_DIR)/5_2_route_$corner.spef
    }
    read_constraints
}

# Count the slew, capacitance and fanout misses in a report of them
# sta::max_fanout_violation_count stops the session with signal 11 here.
proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set count [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}

# Split the routed nets whose far pins see too much slew
# repair_design only resizes their drivers: such a net detours round a
# bank and is slow through its own wire, and the Steiner estimate that the
# repair buffers by sees none of the detour. A buffer goes at the point of
# the route farthest from both the driver and the slow pin, and takes the
# slow pin and the loads nearer to it than to the driver, so that each
# half carries about half the wire. Clock, supply and dont-touch nets are left alone.
proc slow_pins {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (\w+)} $line -> section]} continue
        if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

proc route_points {net} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lappend points [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint_ext] 0 1]
        }
    }
    return $points
}

proc inside_macro {x y} {
    foreach inst [dict values [find_macros]] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - [dbu 10.0] && $x < [$box xMax] + [dbu 10.0] &&
            $y > [$box yMin] - [dbu 10.0] && $y < [$box yMax] + [dbu 10.0]} { return 1 }
    }
    return 0
}

proc split_slow_nets {report} {
    set block [ord::get_db_block]
    set done {}
    set count 0
    foreach name [slow_pins $report] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
            set term [sta::sta_to_db_pin $net_pin]
            if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend loads [list $term $net_pin] }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue

        # Find the route point farthest from both ends
        lassign [$driver getAvgXY] -> dx dy
        lassign [$iterm getAvgXY] -> lx ly
        set best ""
        set reach -1
        foreach point [route_points $net] {
            lassign $point x y
            if {[inside_macro $x $y]} continue
            set gap [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
            if {$gap > $reach} {
                set reach $gap
                set best $point
            }
        }
        if {$best eq ""} continue
        lassign $best bx by

        # Move the loads nearer the split point than the driver
        set moved {}
        foreach load $loads {
            lassign $load term net_pin
            lassign [$term getAvgXY] -> x y
            if {$term eq $iterm || abs($x - $bx) + abs($y - $by) < abs($x - $dx) + abs($y - $dy)} { lappend moved $net_pin }
        }
        if {![llength $moved]} continue
        incr count
        set name slew_split_${::eco_round}_$count
        insert_buffer -buffer_cell $::env(DROUTE_ECO_BUFFER) -load_pins $moved -location [list [microns $bx] [microns $by]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "route: split %s at (%.1f, %.1f) um, %d loads moved" [$net getName] [microns $bx] [microns $by] [llength $moved]]
    }
    return $count
}

# Keep the congestion report's path in a variable of its own
# The router keeps the path it was given and writes to it in later
# incremental routes, so a temporary string left a report named after an
# instance in the working folder.
set eco_congestion $reports/eco_congestion.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= $env(DROUTE_ECO_ROUNDS)} {incr round} {
    set ::eco_round $round
    extract_corners
    set misses [electrical_misses $reports/corner_electrical_$round.rpt]
    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "route: corner extraction: %d slew, capacitance or fanout misses, setup %.3f ns, hold %.3f ns" $misses $setup $hold]
    if {$misses == 0 && $setup >= 0.0 && $hold >= 0.0} break
    if {$round == $env(DROUTE_ECO_ROUNDS)} {
        puts "route: WARNING misses remain after $env(DROUTE_ECO_ROUNDS) repair rounds"
        break
    }

    # Note every cell's master before the repair
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    if {$misses > 0} {
        repair_design -slew_margin $env(DROUTE_ECO_MARGIN) -cap_margin $env(DROUTE_ECO_MARGIN)
        split_slow_nets $reports/corner_electrical_$round.rpt
    }
    if {$setup < 0.0 || $hold < 0.0} {
        # Buffer removal is skipped: its slew estimate stopped a routed
        # database's repair with signal 11 (in the kit-update ECO)
        repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.0 -skip_buffer_removal
    }

    # Legalize the new and resized cells with every other cell locked
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    if {![dict size $changed]} {
        global_route -end_incremental -allow_congestion -congestion_report_file $eco_congestion
        puts "route: the repair changed no cell, so the misses stand"
        break
    }
    # Legalize the new and resized cells with every other cell locked
    legalize_changed $changed

    # Route the nets whose pins changed
    set nets [dict create]
    foreach inst [dict values $changed] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route: repair round $round: [dict size $changed] new or resized cells, [dict size $nets] nets to reroute"
    global_route -end_incremental -allow_congestion -congestion_report_file $eco_congestion
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
        -droute_end_iter $env(DROUTE_END_ITERATION)
    puts "route: [drt::detailed_route_num_drvs] DRC violations after repair round $round"
    antenna_rounds "repair round $round"
    set violations [drt::detailed_route_num_drvs]
    report_diodes "repair_$round"
    save_stage 5_2_route
}
save_picture

# Time on extracted wires
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
read_constraints
report_stage droute

# Leave the verdict on what remains to sign-off
if {$violations > 0} {
    puts "route: WARNING $violations DRC violations remain"
}
