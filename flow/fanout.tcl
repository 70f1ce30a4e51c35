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
