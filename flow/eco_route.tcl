# Kit update ECO routing

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
set reports $env(STAGE_DIR)/reports
file mkdir $reports

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

# Nets named by the router's markers in its report
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach {-> name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        dict set nets $name $net
    }
    return [dict values $nets]
}

# Read a net's pins and routing from the frozen block's DEF
# Returns the pins (inst/pin or port, sorted) and the routing statements.
proc frozen_def_net {name} {
    set handle [open [file rootname $::env(ECO_SOURCE)].def]
    set section ""
    set text ""
    while {[gets $handle line] >= 0} {
        if {$text eq ""} {
            if {[regexp {^(\S+) \d+ ;} $line -> heading]} { set section $heading }
            if {$section ne "NETS" || [string first "- $name " $line] != 4} continue
        }
        append text " " [string trim $line]
        if {[string index [string trim $line] end] eq ";"} break
    }
    close $handle
    if {$text eq ""} { return {} }
    set head [string range $text 0 [expr {[string first "+ " $text] - 1}]]
    set pins {}
    foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
        lappend pins [expr {$inst eq "PIN" ? $pin : "$inst/$pin"}]
    }
    set start [string first "+ ROUTED " $text]
    if {$start < 0} { return [list [lsort $pins] {}] }
    set body [string trimright [string trim [string range $text [expr {$start + 9}] end]] ";"]
    set statements [lmap piece [split [string map {" NEW " "\x01"} $body] "\x01"] {string trim $piece}]
    return [list [lsort $pins] $statements]
}

# Rebuild a net's wire from DEF routing statements
# Only plain segments and vias are read: a statement of any other form
# (a patch rectangle, a mask or a rule) stops the stage.
proc encode_def_wire {net statements} {
    set tech [[ord::get_db] getTech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement $statements {
        set tokens [regexp -all -inline {\S+} [string map {( " " ) " "} $statement]]
        lassign $tokens layer_name x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "eco_route: routing of [$net getName] not understood: $statement"
        }
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        set rest [lrange $tokens 3 end]
        if {[llength $rest] == 2 && [regexp {^(\d+|\*)$} [lindex $rest 0]] && [regexp {^(\d+|\*)$} [lindex $rest 1]]} {
            lassign $rest to_x to_y
            $encoder addPoint [expr {$to_x eq "*" ? $x : $to_x}] [expr {$to_y eq "*" ? $y : $to_y}]
        } elseif {[llength $rest] == 1 && [$tech findVia [lindex $rest 0]] ne "NULL"} {
            $encoder addTechVia [$tech findVia [lindex $rest 0]]
        } else {
            $encoder end
            error "eco_route: routing of [$net getName] not understood: $statement"
        }
    }
    $encoder end
}

# Give the nets of standing markers their frozen wires
# Only nets whose pins equal the frozen block's are restored. Returns the
# count restored.
proc restore_frozen_wires {nets} {
    set restored 0
    foreach net $nets {
        lassign [frozen_def_net [$net getName]] pins statements
        if {![llength $statements] || $pins ne [net_pins $net]} {
            puts "eco_route: [$net getName] has no frozen wire with the same pins"
            continue
        }
        encode_def_wire $net $statements
        puts "eco_route: [$net getName] takes its frozen wire, [llength $statements] segments and vias"
        incr restored
    }
    return $restored
}

# Run the router, and route afresh the nets of pins that lose access
# The router can stop on a pin of an untouched cell beside a new one
# (DRT-1231) while that pin's net keeps its wires. Destroying the wires
# lets the pin be reached afresh. A marker that the router's own repair
# leaves is treated the same way, twice at most: on the ECO of clean_r4's
# frozen database one met1 spacing marker between two nets at the
# abutment of two frozen cells stood through four routing rounds. A marker
# that stands after that gets its nets' frozen wires, where their pins are
# unchanged, and one more routing: on the ECO of rel6's frozen database a
# met1 short to VSS beside a frozen nand4_1 came back in the same place
# through every fresh routing of its net, and went with the frozen wire.
proc route_nets {label} {
    set log $::env(STAGE_DIR)/reports/eco_route_$label.log
    set report $::env(STAGE_DIR)/reports/eco_route_drc.rpt
    set afresh 0
    set restored 0
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set command [list detailed_route -output_drc $report -verbose 1 \
            -droute_end_iter $::env(DROUTE_END_ITERATION)]
        if {![catch {tee -file $log $command} message]} {
            set markers [drt::detailed_route_num_drvs]
            puts "eco_route: $markers router markers after $label, [elapsed]"
            if {$markers == 0 || $restored} { return $markers }
            set nets [marker_nets $report]
            if {![llength $nets]} { return $markers }
            if {$afresh < 2} {
                foreach net $nets {
                    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                }
                incr afresh
                puts "eco_route: [llength $nets] nets of the markers routed afresh: [lmap net $nets {$net getName}]"
                continue
            }
            set restored [restore_frozen_wires $nets]
            if {!$restored} { return $markers }
            continue
        }
        set handle [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {![llength $pins]} { error "eco_route: the router stopped in $label: $message" }
        foreach {-> name} $pins {
            set iterm [$::block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net at $name" }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "eco_route: $name has no access point, [$net getName] is routed afresh"
        }
    }
    error "eco_route: the router did not finish $label in 6 attempts"
}

# Add diodes where the routes break the antenna rule and route round them
proc antenna_rounds {label} {
    set reports $::env(STAGE_DIR)/reports
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "eco_route: $antennas antenna violations after $label"
    for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
        repair_antenna_nets 1 10
        set markers [route_nets "${label}_antenna$round"]
        set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
        puts "eco_route: $markers router markers and $antennas antenna violations after antenna round $round of $label"
    }
    report_diodes $label
    return $antennas
}

# Extract the saved routes at both corners in sessions of their own
# Extraction in this session would drop the router's patches. The slow
# corner takes the kit's maximum rules and the fast one its minimum. The
# repairs then see the extracted wires on every net that they leave alone
# and the placement estimate on the nets that they change. Without an
# estimate they took the wire-load model there, which read a 1.7 ns slew
# as met and left setup at -0.95 ns after one round.
proc extract_corners {} {
    foreach {corner rc} {slow max fast min} {
        exec env EXTRACT_DB=$::env(STAGE_DIR)/5_3_kit_eco.odb \
            EXTRACT_RULES=$::env(KIT_DIR)/rules/rules.openrcx.sky130A.$rc.calibre \
            EXTRACT_SPEF=$::env(STAGE_DIR)/5_3_kit_eco_$corner.spef \
            openroad -no_init -exit $::env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
    }
    set ::eco_spefs [list slow $::env(STAGE_DIR)/5_3_kit_eco_slow.spef fast $::env(STAGE_DIR)/5_3_kit_eco_fast.spef]
    set ::eco_spef_pins [all_net_pins]
    eco_parasitics
}

# The pins of a net, and of every signal net by name
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    return [lsort $pins]
}

proc all_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}

# Time the nets whose pins still equal those of the extraction
# (::eco_spef_pins) on the extraction (::eco_spefs, corner and file) and
# every other net on the placement estimate. It is run again after edits
# in the database, since the repairs stop (EST-0104, inconsistent
# parasitics state) on an estimate that still holds destroyed or lacks
# new nets. Returns the count of estimated nets.
proc eco_parasitics {} {
    estimate_parasitics -placement
    foreach {corner spef} $::eco_spefs {
        read_spef -corner $corner $spef
    }
    read_constraints
    set estimated 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $::eco_spef_pins $name] && [dict get $::eco_spef_pins $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [lindex [get_nets $name] 0]
        incr estimated
    }
    return $estimated
}

# Count the slew, capacitance and fanout violators
proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set count [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}

# Split a list of points {x y item} at the widest gap along their wider
# spread until each part spans at most span (half perimeter, DBU)
proc eco_regions {points span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || $width + $height <= $span} { return [list $points] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} { set widest $gap; set cut $index }
    }
    return [concat [eco_regions [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [eco_regions [lrange $sorted $cut end] $span]]
}

# Wire length (DBU) between two points outside a box {x0 y0 x1 y1}: the
# Manhattan distance, or the way round the box where it lies across both
# of their rows or columns
proc eco_box_distance {ax ay bx by box} {
    lassign $box x0 y0 x1 y1
    if {(($ax <= $x0 && $bx >= $x1) || ($bx <= $x0 && $ax >= $x1))
        && $ay > $y0 && $ay < $y1 && $by > $y0 && $by < $y1} {
        return [expr {abs($ax - $bx) + min(2 * $y1 - $ay - $by, $ay + $by - 2 * $y0)}]
    }
    if {(($ay <= $y0 && $by >= $y1) || ($by <= $y0 && $ay >= $y1))
        && $ax > $x0 && $ax < $x1 && $bx > $x0 && $bx < $x1} {
        return [expr {abs($ay - $by) + min(2 * $x1 - $ax - $bx, $ax + $bx - 2 * $x0)}]
    }
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Move a point (DBU) for a buffer out of any macro's halo onto the edge of
# the halo where the wires from the driver (from) and to the loads (to)
# are shortest. A buffer halfway on a net (near 0) takes the edge with the
# shorter longer side; a buffer for a group of loads (near 1) the edge
# nearest the loads. The nearest edge to the point alone put a buffer
# halfway between a driver east of bank 0 and a load west of it on the
# bank's west edge, 450 um from its driver round the bank, where its input
# slew reached 1.16 ns (ECO of the release run's frozen database).
proc eco_free_point {x y from_x from_y to_x to_y near} {
    set halo [dbu $::env(MACRO_HALO)]
    foreach inst [dict values [find_macros]] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best {}
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            set in [eco_box_distance $from_x $from_y $px $py [list $x0 $y0 $x1 $y1]]
            set out [eco_box_distance $px $py $to_x $to_y [list $x0 $y0 $x1 $y1]]
            set cost [expr {$near ? $out * 1000.0 + $in : max($in, $out) * 1000.0 + $in + $out}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $px $py] }
        }
        lassign $best -> x y
    }
    return [list $x $y]
}

# Put a new buffer in front of the given load pins of one net, at a point
# (DBU) moved out of any macro's halo (eco_free_point, with the driver's
# and the loads' points and the choice of edge). The loads move to the
# buffer's output. Returns the buffer.
proc eco_buffer_loads {net terms x y buffer from to near} {
    set block [ord::get_db_block]
    while {[$block findInst slew_split$::eco_split_index] ne "NULL"
           || [$block findNet slew_split${::eco_split_index}_net] ne "NULL"} {
        incr ::eco_split_index
    }
    set name slew_split$::eco_split_index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [eco_free_point $x $y {*}$from {*}$to $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set ::eco_split_index 0

# Split the nets whose slew is over the given limit, in ns
# The long repeater nets of the frozen block reach 1.2 to 1.7 ns at the slow
# corner on the kit's maximum rules, and their drivers are already buf_8 to
# buf_16, so the load of the wire sets the slew. The loads are grouped
# into regions of at most KIT_ECO_SPLIT_SPAN um (half perimeter), split at
# the widest gap. Each region whose centre lies more than half that from
# the driver gets a buffer at its centre, so that the driver sees one wire
# and one pin for it; where that centre lies more than KIT_ECO_SPLIT_REACH
# um from the driver, a second buffer halfway in front of it halves that
# wire too. Without it, a region buffer 1,100 um from its driver had
# 1.023 ns of slew at its input on the ECO of clean_r4's frozen database.
# A far region of one load gets its buffer halfway from the driver
# instead, since a buffer beside the load leaves the driver the whole wire:
# a drive-1 flop's output (u_distribute slice_x[30]) kept 1.00 ns through
# two such splits in the release run's ECO.
# A net whose loads form one region gets one buffer halfway from the
# driver to their centre, which halves the wire on each side. The buffers
# are built in the database: insert_buffer with a single load pin ignores
# its -net and -location arguments (RSZ-0069), and the three single-load
# nets that missed at the end of that ECO had kept their long wires through
# three rounds of it.
proc split_slow_nets {limit buffer} {
    set block [ord::get_db_block]
    set report $::env(STAGE_DIR)/reports/eco_split_slew.rpt
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    read_constraints
    set handle [open $report]
    set text [read $handle]
    close $handle

    set span [dbu $::env(KIT_ECO_SPLIT_SPAN)]
    set reach [dbu $::env(KIT_ECO_SPLIT_REACH)]
    set nets [dict create]
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        # The report prints names without the database's escapes. They
        # belong in the instance's hierarchical name only: a macro's pin
        # (din0[31]) keeps its brackets, and a port has no instance.
        if {[$block findBTerm $name] ne "NULL"} continue
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} { error "eco_route: no pin $name in the database" }
        if {[$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        dict set nets [$net getName] $net
    }

    set count 0
    set buffers 0
    foreach net [dict values $nets] {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [$iterm getAvgXY] -> load_x load_y
                lappend loads [list $load_x $load_y $iterm]
            }
        }
        if {$driver eq "NULL" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
        lassign [$driver getAvgXY] -> driver_x driver_y
        set parts {}
        set regions [eco_regions $loads $span]
        if {[llength $regions] > 1} {
            foreach region $regions {
                set x [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 0}]] / [llength $region]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / [llength $region]}]
                if {abs($x - $driver_x) + abs($y - $driver_y) <= $span / 2} continue
                if {[llength $region] == 1} {
                    lappend parts [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $region 0 $x $y]
                } else {
                    lappend parts [list $x $y $region 1 $x $y]
                }
            }
        }
        if {![llength $parts]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
            set parts [list [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $loads 0 $x $y]]
        }
        foreach part $parts {
            lassign $part x y region near to_x to_y
            set inst [eco_buffer_loads $net [lmap point $region {lindex $point 2}] $x $y $buffer \
                [list $driver_x $driver_y] [list $to_x $to_y] $near]
            incr buffers
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                eco_buffer_loads $net [list [$inst findITerm A]] \
                    [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $buffer \
                    [list $driver_x $driver_y] [list $x $y] 0
                incr buffers
            }
        }
        incr count
    }
    puts "eco_route: split $count nets with slew over $limit ns by $buffers $buffer"
    if {$buffers} {
        puts "eco_route: [eco_parasitics] nets timed on the placement estimate after the split"
    }
    return $count
}

# Setup margin of the repair rounds in ns (see the rounds below)
set ::eco_round_setup_margin [expr {[info exists env(KIT_ECO_ROUND_SETUP_MARGIN)] ? $env(KIT_ECO_ROUND_SETUP_MARGIN) : 0.45}]

# The placement stage takes the procs above and stops here
if {[info exists ::eco_route_library]} return

open_stage 5_3_kit_placed
source $env(KIT_DIR)/setRC.tcl
route_settings
set block [ord::get_db_block]
set start [clock seconds]

# Route the signal nets on the ECO placement
# The placement stage's global routes stand as guides. KIT_ECO_REROUTE
# chooses what is routed afresh:
# - all (the default): every signal net. The frozen wires are not kept,
#   because a new router session reads the clock trunk's wide segments at
#   the layer's default width, flags a spacing marker at every jog and
#   moves the trunk, and it can stop on pins next to new cells.
# - changed (on trial): the nets whose pins the placement stage changed
#   (changed_nets.txt) and the nets on a non-default rule, for the reason
#   above. Every other net keeps its frozen wires, and the router routes
#   afresh only the nets of pins without access and of its markers.
set reroute_mode [expr {[info exists env(KIT_ECO_REROUTE)] ? $env(KIT_ECO_REROUTE) : "all"}]
set cleared 0
if {$reroute_mode eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco_route: wires of $cleared nets cleared, routing every signal net"
} elseif {$reroute_mode eq "changed"} {
    set handle [open $env(STAGE_DIR)/changed_nets.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    if {![llength $names]} { error "eco_route: changed_nets.txt lists no net" }
    set ruled 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route: changed net $name is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr ruled
    }
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { incr kept }
    }
    puts "eco_route: wires of $cleared changed nets and $ruled nets on a non-default rule cleared, $kept nets keep their frozen wires"
} else {
    error "eco_route: KIT_ECO_REROUTE is $reroute_mode, not all or changed"
}
set markers [route_nets full]
set antennas [antenna_rounds full]
save_stage 5_3_kit_eco

# Repair on the corner extractions, in this session
# The repairs are routed here, where the router holds the trunk's wide
# segments at their drawn width.
for {set round 1} {$round <= $env(KIT_ECO_ROUNDS)} {incr round} {
    extract_corners
    set misses [electrical_misses $reports/eco_electrical_$round.rpt]
    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "eco_route: extraction %d: %d slew, capacitance or fanout misses, setup %.3f ns at slow, hold %.3f ns at fast, %d markers, %d antenna violations" \
        $round $misses $setup $hold $markers $antennas]
    if {$misses == 0 && $setup >= 0.0 && $hold >= 0.0} break
    if {$round == $env(KIT_ECO_ROUNDS)} {
        puts "eco_route: WARNING misses remain after $round extractions"
        break
    }

    # Note every cell's master before the repair
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    if {$misses > 0} {
        split_slow_nets [expr {1.0 - $env(DROUTE_ECO_MARGIN) / 100.0}] $env(KIT_ECO_SPLIT_BUFFER)
        repair_design -slew_margin $env(DROUTE_ECO_MARGIN) -cap_margin $env(DROUTE_ECO_MARGIN)
    }
    # Buffer removal is skipped: its slew estimate stopped this stage with
    # signal 11 (rsz::Resizer::stitchTrees from UnbufferMove) on the routed
    # ECO database. Sizing and new buffers remain.
    # Setup is repaired to a wider margin than hold. On the ECO of the
    # frozen database of clean_r2 the repair of the one setup miss (a
    # clock gate's enable behind the reset's long nets) read +0.313 and
    # +0.332 ns on its estimate, and the next extraction -0.115 and
    # -0.064 ns: the estimate of the resized cells' nets was about 0.4 ns
    # optimistic. On the updated rules the next endpoint has +0.63 ns, so
    # the wider margin reaches that one path alone.
    repair_timing -setup -hold -setup_margin $::eco_round_setup_margin -hold_margin $env(KIT_ECO_ROUND_MARGIN) \
        -skip_buffer_removal

    # Note the new and resized cells
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    # Legalize the new and resized cells with every other cell locked
    legalize_changed $changed

    # Route the nets of the changed cells
    # Their wires go only after the incremental global route has ended,
    # which stopped with Signal 11 when they went inside it.
    set nets [dict create]
    foreach inst [dict values $changed] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_round_congestion.rpt
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco_route: repair round $round: [dict size $changed] new or resized cells, [dict size $nets] nets to reroute"
    set markers [route_nets round$round]
    set antennas [antenna_rounds round$round]
    save_stage 5_3_kit_eco
}

if {$markers > 0 || $antennas > 0} {
    error "eco_route: $markers router markers and $antennas antenna violations remain"
}
puts "eco_route: done in [elapsed]"
