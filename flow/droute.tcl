# Detailed routing

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl

# The net split by load regions and the parasitics of changed nets come
# from the kit update's routing stage; the procs of the same names below
# replace that stage's extraction, miss count and antenna rounds
set ::eco_route_library 1
source $env(FLOW_ROOT)/flow/eco_route.tcl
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
    set ::eco_spefs [list slow $::env(STAGE_DIR)/5_2_route_slow.spef fast $::env(STAGE_DIR)/5_2_route_fast.spef]
    set ::eco_spef_pins [all_net_pins]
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
# repair buffers by sees none of the detour. The loads are split into
# regions, each far region fed by a buffer at its centre (split_slow_nets
# of the kit update's routing stage). A single buffer at the route point
# farthest from the driver and the slow pin, as this stage placed it
# before, left a 14-load reset branch at 1.14 to 1.27 ns after its last
# round in run rel7, worse than the 1.02 ns that it split.

# Register clock pins over the clock-slew limit at the slow corner
# Each is written to the report with its slew, and returned as a pin of
# the database.
proc slow_clock_pins {limit report} {
    set handle [open $report w]
    set iterms {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        puts $handle [format "%s %.3f" [get_full_name $pin] $slew]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
    }
    close $handle
    return $iterms
}

# Give the far part of a slow clock net's sinks a copy of its driver
# The sinks are split in two at the widest gap along their wider spread,
# and the part farther from the driver moves to a new buffer of the same
# cell on the same input net, placed at that part's centre. The sinks keep
# the depth of their tree. A leaf net of rel7 drove 8 registers over
# 228 um (half perimeter) with 143 fF from a clkbuf_16, 239 ps of slew at
# ss and 151.6 ps at tt, where 150 ps is allowed.
proc clone_clock_drivers {iterms} {
    set block [ord::get_db_block]
    set done [dict create]
    set clones 0
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {[dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                lassign [$term getAvgXY] -> x y
                lappend sinks [list $x $y $term]
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} continue
        set input [[$inst findITerm A] getNet]

        # Split the sinks at their widest gap
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set cut 1
        set widest -1
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} { set widest $gap; set cut $index }
        }

        # Move the part farther from the driver
        lassign [$driver getAvgXY] -> driver_x driver_y
        set best ""
        foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$best eq "" || $distance > [lindex $best 0]} { set best [list $distance $x $y $part] }
        }
        lassign $best -> x y part
        set index 0
        while {[$block findInst clock_clone_$index] ne "NULL" || [$block findNet clock_clone_${index}_net] ne "NULL"} {
            incr index
        }
        set clone [odb::dbInst_create $block $master clock_clone_$index]
        set output [odb::dbNet_create $block clock_clone_${index}_net]
        $output setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} { $output setNonDefaultRule [$net getNonDefaultRule] }
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $output
        foreach sink $part {
            set term [lindex $sink 2]
            $term disconnect
            $term connect $output
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        puts [format "route: clock net %s: %d of its %d sinks moved to clock_clone_%d (%s) at (%.1f, %.1f) um" \
            [$net getName] [llength $part] [llength $sinks] $index [$master getName] [microns $x] [microns $y]]
        incr clones
    }
    return $clones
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
    set clock_pins [slow_clock_pins $env(DROUTE_CLOCK_SLEW) $reports/corner_clock_slew_$round.rpt]
    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "route: corner extraction: %d slew, capacitance or fanout misses, %d clock pins over %s ns, setup %.3f ns, hold %.3f ns" \
        $misses [llength $clock_pins] $env(DROUTE_CLOCK_SLEW) $setup $hold]
    if {$misses == 0 && ![llength $clock_pins] && $setup >= 0.0 && $hold >= 0.0} break
    if {$round == $env(DROUTE_ECO_ROUNDS)} {
        puts "route: WARNING misses remain after $env(DROUTE_ECO_ROUNDS) repair rounds"
        break
    }

    # Note every cell's master before the repair
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    if {[llength $clock_pins] && [clone_clock_drivers $clock_pins]} {
        puts "route: [eco_parasitics] nets timed on the placement estimate after the clock split"
    }
    if {$misses > 0} {
        split_slow_nets [expr {1.0 - $env(DROUTE_ECO_MARGIN) / 100.0}] $env(DROUTE_ECO_BUFFER)
        repair_design -slew_margin $env(DROUTE_ECO_MARGIN) -cap_margin $env(DROUTE_ECO_MARGIN)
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
