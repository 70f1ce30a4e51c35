# Take loads off the far end of a repeater chain
# A buffer chain can pass a load and come back to it through a fanout
# tree: on the frozen block the synchronized reset runs east through seven
# repeaters to x = 4,555 um and returns through two tree levels to a
# nand3 at x = 2,868 um, which the chain had passed near x = 2,870 um at
# about 9.4 ns of its 14.1 ns arrival (run clean_r4, worst setup path).
# Every cell in such a chain passes its input unchanged, so a load may take
# any net of the chain: each listed load pin moves to the chain's earliest
# net whose pins' bounding box lies within the given distance of it, when
# that net's driver switches at least the given gain earlier.

# Buffers pass their input unchanged: one input, one output, no inversion
proc retap_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc retap_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Latest arrival at a pin at the slow corner, in ns
proc retap_arrival {term} {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set arrival -1e9
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $arrival} { set arrival $value }
    }
    return $arrival
}

# Distance (DBU) from a point to the bounding box of a net's pins
proc retap_distance {net x y} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] -> term_x term_y
        lappend xs $term_x
        lappend ys $term_y
    }
    set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
    set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    return [expr {$dx + $dy}]
}

# The best earlier net of the chain that drives a load pin, or {} if none
# gains enough. Returns {net gain}.
proc retap_candidate {term distance gain} {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} { return {} }
    set driver [retap_driver $net]
    if {$driver eq "NULL" || ![retap_is_buffer [$driver getInst]]} { return {} }
    lassign [$term getAvgXY] -> x y
    set now [retap_arrival $driver]
    set best {}
    set best_arrival [expr {$now - $gain}]
    # Walk up the chain through the buffers' inputs
    while {[retap_is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set up [$input getNet]
        if {$up eq "NULL" || [$up getSigType] ne "SIGNAL" || [llength [$up getBTerms]]} break
        set driver [retap_driver $up]
        if {$driver eq "NULL"} break
        set arrival [retap_arrival $driver]
        if {$arrival <= $best_arrival && [retap_distance $up $x $y] <= $distance} {
            set best $up
            set best_arrival $arrival
        }
    }
    if {$best eq ""} { return {} }
    return [list $best [expr {$now - $best_arrival}]]
}

# Retap the loads of chains on the setup paths below the given slack (ns)
# at the slow corner. Distance in um, gain in ns. Returns the changed nets.
proc retap_chain_loads {slack distance gain report} {
    set handle [open $report w]
    set changed {}
    set limit [dbu $distance]
    for {set pass 1} {$pass <= 10} {incr pass} {
        # Collect the load pins first: the path objects do not outlive an edit
        set terms {}
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $slack] {
            foreach pin [[$path_end path] pins] {
                set term [sta::sta_to_db_pin $pin]
                if {$term eq "NULL" || $term eq "" || ![$term isInputSignal]} continue
                if {[retap_is_buffer [$term getInst]]} continue
                lappend terms $term
            }
        }
        set moved 0
        foreach term [lsort -unique $terms] {
            set candidate [retap_candidate $term $limit $gain]
            if {![llength $candidate]} continue
            lassign $candidate net saved
            set old [$term getNet]
            $term disconnect
            $term connect $net
            puts $handle [format "%s: %s -> %s, driver %.3f ns earlier" \
                [[$term getInst] getName]/[[$term getMTerm] getName] [$old getName] [$net getName] $saved]
            lappend changed $old $net
            incr moved
            est::estimate_parasitic_net [lindex [get_nets [$old getName]] 0]
            est::estimate_parasitic_net [lindex [get_nets [$net getName]] 0]
        }
        if {!$moved} break
    }
    close $handle
    return [lsort -unique $changed]
}
