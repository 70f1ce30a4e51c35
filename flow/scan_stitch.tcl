# Scan chain stitching

set block [ord::get_db_block]
set chain_count $env(SCAN_CHAINS)
set head_clock ctl_clk
set clock_ports {ctl_clk core_clk}
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set column_widths {5 10 15 20 30 40 60 80}

proc scan_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]
}

# Follow a clock net through buffers and clock gates to the flops
proc trace_clock {net clock} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master] && $pin_name eq "CLK"} {
            trace_clock [[$inst findITerm GCLK] getNet] $clock
        } elseif {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_} $master]} {
            trace_clock [[$inst findITerm X] getNet] $clock
        } elseif {[is_scan_flop $inst] && $pin_name eq "CLK"} {
            dict set ::scan_clock $inst $clock
        } else {
            error "scan: clock $clock reaches $master [$inst getName]/$pin_name, which the stitch cannot follow"
        }
    }
}

# Order items {inst x y} column by column, each column taken up or down
# from the end of the one before
proc serpentine {items width west_first start_y} {
    set columns [dict create]
    foreach item $items {
        dict lappend columns [expr {int(floor([lindex $item 1] / $width))}] $item
    }
    set order [lsort -integer [dict keys $columns]]
    if {!$west_first} { set order [lreverse $order] }
    set walk {}
    set y $start_y
    foreach column $order {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {abs([lindex $members 0 2] - $y) > abs([lindex $members end 2] - $y)} {
            set members [lreverse $members]
        }
        lappend walk {*}$members
        set y [lindex $members end 2]
    }
    return $walk
}

proc walk_length {walk x y} {
    set length 0.0
    foreach item $walk {
        lassign $item -> next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    return $length
}

# Try each column width and keep the shortest walk
proc best_serpentine {items west_first x y} {
    set best {}
    set best_length 1e30
    foreach width $::column_widths {
        set walk [serpentine $items $width $west_first $y]
        set length [walk_length $walk $x $y]
        if {$length < $best_length} {
            set best $walk
            set best_length $length
            set best_width $width
        }
    }
    return [list $best $best_width]
}

proc port_centre {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { error "scan: no port $name" }
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Remove a cell that drives nothing, and the constant cells behind it
proc remove_unused {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
            $pin disconnect
            odb::dbNet_destroy $net
        }
    }
    puts "scan: removed [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
        if {[llength $drivers] == [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} {
            foreach pin $drivers { remove_unused [$pin getInst] }
        }
    }
}

# Place a new cell beside a flop, in the flop's row
proc place_beside {inst flop} {
    lassign [$flop getLocation] x y
    $inst setOrient [$flop getOrient]
    $inst setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
}

# Find the flops and their clocks
set scan_clock [dict create]
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "scan: clock port $port has no net" }
    trace_clock $net $port
}
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {![dict exists $scan_clock $inst]} { error "scan: [$inst getName] is clocked by no clock port" }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "scan: [$inst getName] already has its SCD connected" }
    set box [$inst getBBox]
    lappend flops [list $inst [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the synchronizer stages that may not end a chain
# Every stage but the last must feed only the next stage, so none of them
# may drive a scan_out port.
set no_end [dict create]
set synchronizers 0
foreach module_inst [$block getModInsts] {
    if {![string match sfp_sync* [[$module_inst getMaster] getName]]} continue
    incr synchronizers
    set stages [dict create]
    foreach inst [[$module_inst getMaster] getInsts] {
        if {[regexp {/stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} { dict set stages $stage $inst }
    }
    if {[dict size $stages] < 2} { error "scan: synchronizer [$module_inst getHierarchicalName] has [dict size $stages] stages" }
    foreach stage [lrange [lsort -integer [dict keys $stages]] 0 end-1] {
        dict set no_end [dict get $stages $stage] 1
    }
}
if {$synchronizers == 0} { error "scan: no sfp_sync instance found" }

# Share the flops out
# The head clock's flops lead chain 0. The others are cut into chains by
# height, north first, so that each chain has the same count.
set head {}
set rest {}
foreach flop $flops {
    if {[dict get $scan_clock [lindex $flop 0]] eq $head_clock} { lappend head $flop } else { lappend rest $flop }
}
set total [llength $flops]
set rest [lsort -real -decreasing -index 2 $rest]
set start 0
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    if {$chain == 0} { set length [expr {$length - [llength $head]}] }
    if {$length <= 0} { error "scan: [llength $head] $head_clock flops do not fit in chain 0" }
    lappend members [lrange $rest $start [expr {$start + $length - 1}]]
    incr start $length
}

# Walk each chain out east along the north half of its band and back west
# along the south half
set orders {}
set widths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [port_centre "scan_in\[$chain\]"] x y
    set order {}
    set chain_widths {}
    if {$chain == 0 && [llength $head] > 0} {
        lassign [best_serpentine $head 1 $x $y] order width
        lappend chain_widths $width
        lassign [lindex $order end] -> x y
    }
    set band [lsort -real -decreasing -index 2 [lindex $members $chain]]
    set half [expr {[llength $band] / 2}]
    lassign [best_serpentine [lrange $band 0 [expr {$half - 1}]] 1 $x $y] outbound width
    lappend chain_widths $width
    lassign [lindex $outbound end] -> x y
    lassign [best_serpentine [lrange $band $half end] 0 $x $y] inbound width
    lappend chain_widths $width
    lappend order {*}$outbound {*}$inbound

    # Move the last flop that may end a chain to the end
    if {[dict exists $no_end [lindex $order end 0]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![dict exists $no_end [lindex $order $index 0]]} break
        }
        if {$index < 0} { error "scan: chain $chain has no flop that may end it" }
        set last [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $last
        puts "scan: chain $chain ends on [[lindex $last 0] getName] instead of a synchronizer stage"
    }
    lappend orders $order
    lappend widths $chain_widths
}

# Stitch the chains
# A lockup latch goes wherever a chain changes clock. It is transparent
# while the launching flop's clock is low, so it holds the launched bit for
# the first half of the cycle and the capturing flop can be late by up to
# half a period. It adds no shift cycle.
set description {}
set lengths {}
set lockup_total 0
set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set net [[$block findBTerm $in_port] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$chain"]
        [$block findBTerm $in_port] connect $net
    }
    set entries {}
    set previous ""
    set lockups 0
    lassign [port_centre $in_port] x y
    set wire 0.0
    foreach item $order {
        lassign $item inst item_x item_y
        set clock [dict get $scan_clock $inst]
        if {$previous ne "" && $clock ne [dict get $scan_clock $previous]} {
            set latch_name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            place_beside $latch $previous
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $net
            lappend entries [list lockup [dict get $scan_clock $previous] $latch_name]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[llength $entries]_$chain"]
            [$inst findITerm Q] connect $net
        }
        lappend entries [list flop $clock [$inst getName]]
        set wire [expr {$wire + abs($item_x - $x) + abs($item_y - $y)}]
        set x $item_x
        set y $item_y
        set previous $inst
    }

    # Drive the scan output from the last flop
    # The RTL ties scan_out low, so its old driver is cut off and removed.
    set out_term [$block findBTerm $out_port]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $out_term connect $out_net
    }
    set drivers {}
    foreach pin [$out_net getITerms] {
        lappend drivers [$pin getInst]
        $pin disconnect
    }
    foreach inst $drivers { remove_unused $inst }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    place_beside $buffer $previous
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [port_centre $out_port] port_x port_y
    set wire [expr {$wire + abs($port_x - $x) + abs($port_y - $y)}]

    set flop_count [expr {[llength $entries] - $lockups}]
    lappend lengths $flop_count
    lappend description [list $chain $in_port $out_port $flop_count $lockups $entries]
    incr lockup_total $lockups
    set wire_total [expr {$wire_total + $wire}]
    set clocks [dict create]
    foreach entry $entries { if {[lindex $entry 0] eq "flop"} { dict incr clocks [lindex $entry 1] } }
    puts [format "scan: chain %d %s to %s, %d flops (%s), lockup latches %d, scan wire about %.1f mm, columns %s um" \
        $chain $in_port $out_port $flop_count [join [lmap {clock count} $clocks {list $count $clock}] ", "] \
        $lockups [expr {$wire / 1000}] [join [lindex $widths $chain] /]]
}
global_connect

# Check the counts
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $total} { error "scan: $stitched of $total flops stitched" }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest} { error "scan: chain lengths $lengths differ by more than 10%" }

# Write the chain description
# Lengths count flops only, because a lockup latch adds no shift cycle.
file mkdir $env(STAGE_DIR)
set chain_file [file join $env(STAGE_DIR) scan_chains.txt]
set stream [open $chain_file.tmp w]
puts $stream "# chain CHAIN SCAN_IN SCAN_OUT FLOPS LOCKUPS, then CHAIN POSITION KIND CLOCK INSTANCE from scan_in to scan_out"
foreach chain $description {
    lassign $chain index in_port out_port flop_count lockups entries
    puts $stream "chain $index $in_port $out_port $flop_count $lockups"
    set position 0
    foreach entry $entries {
        puts $stream "$index $position [join $entry { }]"
        incr position
    }
}
close $stream
file rename -force $chain_file.tmp $chain_file
puts [format "scan: %d chains, lengths %s, lockup latches %d, scan wire about %.1f mm, chain file %s" \
    $chain_count [join $lengths /] $lockup_total [expr {$wire_total / 1000}] $chain_file]
