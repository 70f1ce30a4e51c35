# Floorplan and scan check

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: PASS $name: $detail"
    } else {
        incr failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {name} {
    if {![info exists ::env($name)]} { error "setting $name is not in the environment" }
    return $::env($name)
}

# Map a master rectangle into the design for an orientation
proc place_rect {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] dx dy
    set corners {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch [$inst getOrient] {
            R0 { lappend corners $x $y }
            MX { lappend corners $x [expr {$height - $y}] }
            MY { lappend corners [expr {$width - $x}] $y }
            R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
            R90 { lappend corners [expr {$height - $y}] $x }
            R270 { lappend corners $y [expr {$width - $x}] }
            MXR90 { lappend corners $y $x }
            MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $corners ax ay bx by
    return [list [expr {$dx + min($ax, $bx)}] [expr {$dy + min($ay, $by)}] [expr {$dx + max($ax, $bx)}] [expr {$dy + max($ay, $by)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc pin_centre {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Follow a net through buffers and inverters to the pins it reaches
proc sinks_through_buffers {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [$master getName]]} {
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Scan output port that a net reaches through buffers
proc scan_output_behind {net} {
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { return [$term getName] }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[[$pin getInst] getMaster] getName]]} continue
        set output [[$pin getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
            set port [scan_output_behind [$output getNet]]
            if {$port ne ""} { return $port }
        }
    }
    return ""
}

proc is_scan_flop {master} {
    return [regexp {^sky130_fd_sc_hd__s(e?df)} [$master getName]]
}

proc is_plain_flop {master} {
    return [regexp {^sky130_fd_sc_hd__e?df} [$master getName]]
}

set database [setting CHECK_DB]
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
        dict set banks $slice $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        dict set tables [expr {[string match *u_code_table* [$inst getName]] ? "code_table" : "vector_store"}] $inst
    }
}
verdict macros [expr {[dict size $banks] == 8 && [dict size $tables] == 2}] \
    "[dict size $banks] banks, [dict size $tables] tables"

# Utilization as sign-off counts it
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [setting CORE_UTILIZATION]
set band [setting UTILIZATION_BAND]
verdict utilization [expr {abs($utilization - $target) <= $band}] \
    [format "%.2f%% of a %.0f x %.0f um core, target %s%% +- %s" $utilization [microns [$core dx]] [microns [$core dy]] $target $band]

# Macro keep-outs
set halo [expr {round([setting MACRO_HALO] * [$block getDbUnitsPerMicron])}]
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set keepouts {}
foreach inst [concat [dict values $banks] [dict values $tables]] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set ring [list \
        [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0] \
        [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
        [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
        [list $x1 $y0 [expr {$x1 + $halo}] $y1]]
    set covered 0
    foreach side $ring {
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {$bx0 <= [lindex $side 0] && $by0 <= [lindex $side 1] && $bx1 >= [lindex $side 2] && $by1 >= [lindex $side 3]} {
                incr covered
                break
            }
        }
    }
    verdict "keep-out [$inst getName]" [expr {$covered == 4}] "$covered of 4 sides blocked [setting MACRO_HALO] um deep"
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} { incr intruders }
    }
}
verdict "keep-out cells" [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# Macro orientation and arrangement
# Even banks read towards the east (R270), odd banks towards the west (R90).
set bank_y {}
set previous_x -1
set ordered 1
set oriented 1
for {set slice 0} {$slice < 8 && [dict exists $banks $slice]} {incr slice} {
    set inst [dict get $banks $slice]
    set expected [expr {$slice % 2 ? "R90" : "R270"}]
    if {[$inst getOrient] ne $expected} {
        set oriented 0
        puts "check_floorplan: bank $slice is [$inst getOrient], not $expected"
    }
    lappend bank_y [[$inst getBBox] yMin]
    if {[[$inst getBBox] xMin] <= $previous_x} { set ordered 0 }
    set previous_x [[$inst getBBox] xMax]
}
verdict "bank orientation" $oriented "read ports of banks 0/1, 2/3, 4/5, 6/7 face each other"
verdict "bank row" [expr {$ordered && [llength [lsort -unique $bank_y]] == 1}] "banks west to east by slice at one height"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_middle [expr {[lindex $bank_y 0] + [[[dict get $banks 0] getBBox] getDY] / 2}]
# The macro placement steps the row down from the centre by up to one
# global-routing cell (6.9 um), so that the tops lie just inside a cell.
verdict "bank centring" [expr {abs($middle - $bank_middle) < 6900}] \
    [format "bank row centre %.2f um from the core's" [microns [expr {$bank_middle - $middle}]]]
set placed 1
foreach name {code_table vector_store} {
    set inst [dict get $tables $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} { set placed 0 }
    if {[$box xMin] < [[[dict get $banks 3] getBBox] xMax] || [$box xMax] > [[[dict get $banks 4] getBBox] xMin]} { set placed 0 }
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > [setting TABLE_NORTH_GAP] + 1} { set placed 0 }
}
verdict "tables" $placed "MX, between banks 3 and 4, within [setting TABLE_NORTH_GAP] um of the north edge"

# Pin sides and order
set die_top [microns [$die yMax]]
set north [concat [bus pix_gray 0 7] pix_line_start pix_frame_start pix_valid pix_ready \
    core_clk core_rst_n vec_ready vec_valid vec_frame_start [bus vec_data 0 15]]
set west [concat ctl_clk ctl_rst_n reg_req reg_write reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] \
    [bus reg_rdata 0 31] test_mode scan_en [bus scan_in 0 3] [bus scan_out 0 3]]
set ok 1
set previous -1
foreach name $north {
    lassign [pin_centre $block $name] x y
    if {abs($y - $die_top) > 2 || $x <= $previous} { set ok 0; puts "check_floorplan: $name at ($x, $y)" }
    set previous $x
}
set tables_x0 [microns [[[dict get $tables code_table] getBBox] xMin]]
set tables_x1 [microns [[[dict get $tables vector_store] getBBox] xMax]]
if {$previous > $tables_x1 || [lindex [pin_centre $block [lindex $north 0]] 0] < $tables_x0} { set ok 0 }
verdict "north pins" $ok "[llength $north] pins west to east above the centre zone"
set ok 1
set previous 1e9
foreach name $west {
    lassign [pin_centre $block $name] x y
    if {$x > 2 || $y >= $previous} { set ok 0; puts "check_floorplan: $name at ($x, $y)" }
    set previous $y
}
verdict "west pins" $ok "[llength $west] pins north to south"
set ok 1
for {set byte 0} {$byte < 8} {incr byte} {
    set pair [expr {$byte / 2}]
    set channel_x0 [microns [[[dict get $banks [expr {2 * $pair}]] getBBox] xMax]]
    set channel_x1 [microns [[[dict get $banks [expr {2 * $pair + 1}]] getBBox] xMin]]
    set previous -1
    foreach name [bus sfo_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] {
        lassign [pin_centre $block $name] x y
        if {$y > 2 || $x <= $previous || $x < $channel_x0 || $x > $channel_x1} { set ok 0; puts "check_floorplan: $name at ($x, $y)" }
        set previous $x
    }
}
foreach name {sfo_valid sfo_ready sfo_frame_start} {
    lassign [pin_centre $block $name] x y
    if {$y > 2 || $x < $tables_x0 || $x > $tables_x1} { set ok 0; puts "check_floorplan: $name at ($x, $y)" }
}
verdict "south pins" $ok "each output byte below the read channel of its lane, handshake at the centre"

# Routing layers
set routing_ok [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"}]
verdict "routing layers" $routing_ok "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set high {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$term getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne "met5") || (!$supply && $layer ni {met1 met2 met3 met4})} { lappend high "[$term getName]:$layer" }
        }
    }
}
verdict "pin layers" [expr {[llength $high] == 0}] "signal pins on met1 to met4, supply pins on met5 [lrange $high 0 5]"
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} { incr wires }
        }
    }
}
verdict "signal wires" [expr {$wires == 0}] "$wires signal shapes on met5"

# Macro supply pins on the grid
# Every met4 bar of a macro's ring must carry a via up to a met5 strap.
foreach inst [concat [dict values $banks] [dict values $tables]] {
    set bars 0
    set fed 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set iterm [$inst findITerm [$term getName]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] eq "met4"} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                incr bars
                set rect [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach via $vias {
                    if {[overlaps $rect $via]} { incr fed; break }
                }
            }
        }
    }
    verdict "supply [$inst getName]" [expr {$bars > 0 && $fed == $bars}] "$fed of $bars met4 ring bars with a via to met5"
}

# Flops and scan
set plain 0
set scan 0
set open_enables 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
        incr scan
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL"} { incr open_enables }
    } elseif {[is_plain_flop $master]} {
        incr plain
    }
}
verdict "scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
verdict "scan enables" [expr {$open_enables == 0}] "$open_enables scan flops with an open SCE"
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized [setting SYNTH_ODB]
set flops 0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    if {[is_plain_flop [$inst getMaster]] || [is_scan_flop [$inst getMaster]]} { incr flops }
}
verdict "flop count" [expr {$flops == $scan}] "$scan flops placed, $flops synthesized"
set reached 0
foreach pin [sinks_through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[[$pin getMTerm] getName] eq "SCE" && [is_scan_flop [[$pin getInst] getMaster]]} { incr reached }
}
verdict "scan enable tree" [expr {$reached == $scan}] "scan_en reaches $reached of $scan scan enables through buffers"

# Chains
# The walk steps through lockup latches, which add no flop to the length.
set expected [expr {[setting SCAN_STITCH_TCL] eq "" ? 0 : [setting SCAN_CHAINS]}]
set lengths {}
set walks {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set lockups 0
    set ending ""
    set seen {}
    while {$net ne "NULL"} {
        set next "NULL"
        set port [scan_output_behind $net]
        if {$port ne ""} { set ending $port }
        foreach pin [sinks_through_buffers $net] {
            set cell [$pin getInst]
            set lockup [expr {[[$pin getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__dl* [[$cell getMaster] getName]]}]
            if {[[$pin getMTerm] getName] ne "SCD" && !$lockup} continue
            if {[dict exists $seen [$cell getName]]} break
            dict set seen [$cell getName] 1
            if {$lockup} { incr lockups } else { incr length }
            set next [[$cell findITerm Q] getNet]
        }
        set net $next
    }
    if {$length > 0} { lappend lengths $length }
    dict set walks $chain [list $length $lockups $ending]
}
set balanced 1
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced [expr {$longest <= 1.1 * $shortest}]
}
verdict "scan chains" [expr {[llength $lengths] == $expected && $balanced}] \
    "[llength $lengths] chains stitched (lengths $lengths), $expected expected by the flow settings"

# Chains against the stitch's chain file
# Each chain must end on its own scan_out and keep the flop and lockup
# counts that the stitch wrote.
if {$expected > 0} {
    set chain_file [file join [setting STAGE_DIR] scan_chains.txt]
    set listed {}
    if {[file exists $chain_file]} {
        set stream [open $chain_file]
        while {[gets $stream line] >= 0} {
            set fields [split $line " "]
            if {[lindex $fields 0] eq "chain"} { dict set listed [lindex $fields 1] [lrange $fields 2 5] }
        }
        close $stream
    }
    for {set chain 0} {$chain < $expected} {incr chain} {
        lassign [dict get $walks $chain] length lockups ending
        if {[dict exists $listed $chain]} {
            lassign [dict get $listed $chain] in_port out_port listed_length listed_lockups
        } else {
            lassign {- - - -} in_port out_port listed_length listed_lockups
        }
        verdict "scan chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $out_port eq $ending \
            && $length == $listed_length && $lockups == $listed_lockups}] \
            "$length flops and $lockups lockup latches to [expr {$ending eq "" ? "no scan output" : $ending}], chain file $listed_length and $listed_lockups to $out_port"
    }
}

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
