# Fanout tree

# Split a list of pins by the median of their wider spread until each group
# has at most size pins.
proc split_pins {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set points [lmap pin $pins { list $pin {*}[[$pin getInst] getLocation] }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]]
}

# Drive the sinks of a net through a tree of buffers, each at the centre of
# its group, until the net itself has at most size sinks.
proc build_fanout_tree {net_name size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set sinks [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    set level 0
    set count 0
    while {[llength $sinks] > $size} {
        set drivers {}
        foreach group [split_pins $sinks $size] {
            set x 0
            set y 0
            foreach pin $group {
                lassign [[$pin getInst] getLocation] px py
                incr x $px
                incr y $py
            }
            incr count
            set buffer [odb::dbInst_create $block $master ${net_name}_buffer_${level}_$count]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${net_name}_branch_${level}_$count]
            foreach pin $group {
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend drivers [$buffer findITerm A]
        }
        puts "fanout: $net_name level $level, [llength $drivers] buffers"
        set sinks $drivers
        incr level
    }
    global_connect
    return $count
}

# Nets with more sinks than limit that reach no clock pin
proc find_wide_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] <= $limit} continue
        if {"CLK" in [lmap pin $pins {[$pin getMTerm] getName}]} continue
        lappend found $net
    }
    return $found
}

# Move the buffers of a fanout tree toward its driver, top down
# The tree is built bottom up with each buffer at the centre of its group,
# so a branch can run past the sinks that it serves and come back: the
# synchronized reset ran from its driver at the west end to a branch
# buffer at x = 4,555 um and back to a clock gate's enable at 2,868 um.
# Each buffer goes instead to the point of its sinks' bounding box nearest
# to the buffer or driver that feeds it, so that every path from the driver
# runs toward its sink and is no longer than their Manhattan distance
# through the boxes. Returns the longest such path in um before and after.
proc pull_tree_toward_driver {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set from [[$driver getInst] getLocation]
    } elseif {[llength [$net getBTerms]] == 1} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        error "fanout: $net_name has no driver"
    }
    set before [tree_path_length $net $from]
    pull_branch $net $from $net_name
    set after [tree_path_length $net $from]
    puts [format "fanout: %s longest driver-to-sink path through the tree %.0f um before, %.0f um after pulling its buffers toward the driver" \
        $net_name [microns $before] [microns $after]]
    return [list [microns $before] [microns $after]]
}

# The tree buffers that a net drives
proc tree_buffers {net net_name} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[string match ${net_name}_buffer_* [[$term getInst] getName]]} { lappend found [$term getInst] }
    }
    return $found
}

# Bounding box {x0 y0 x1 y1} of the cells that a tree buffer finally drives
proc tree_sink_box {inst net_name} {
    set net [[$inst findITerm X] getNet]
    set box {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[string match ${net_name}_buffer_* [$load getName]]} {
            set part [tree_sink_box $load $net_name]
        } else {
            lassign [$load getLocation] x y
            set part [list $x $y $x $y]
        }
        if {$box eq {}} {
            set box $part
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $part 0])}] [expr {min([lindex $box 1], [lindex $part 1])}] \
                [expr {max([lindex $box 2], [lindex $part 2])}] [expr {max([lindex $box 3], [lindex $part 3])}]]
        }
    }
    return $box
}

proc pull_branch {net from net_name} {
    lassign $from fx fy
    foreach inst [tree_buffers $net $net_name] {
        lassign [tree_sink_box $inst $net_name] x0 y0 x1 y1
        set x [expr {min(max($fx, $x0), $x1)}]
        set y [expr {min(max($fy, $y0), $y1)}]
        $inst setLocation $x $y
        pull_branch [[$inst findITerm X] getNet] [list $x $y] $net_name
    }
}

# Longest Manhattan path from a point through the tree to a sink, in DBU
proc tree_path_length {net from} {
    lassign $from fx fy
    set longest 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        lassign [$load getLocation] x y
        set length [expr {abs($x - $fx) + abs($y - $fy)}]
        set output [$load findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *_buffer_* [$load getName]]} {
            incr length [tree_path_length [$output getNet] [list $x $y]]
        }
        set longest [expr {max($longest, $length)}]
    }
    return $longest
}
