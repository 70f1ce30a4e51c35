# Clock trunks and local trees

# Cells
set ::trunk_cell sky130_fd_sc_hd__clkbuf_16
set ::tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Cells that the kit update bans. The tree builder draws its dummy loads
# from every inverter that is not marked dont-use, clkinv_1 among them.
set ::banned_cells {
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__mux4* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1
}

# Trunk shape
# A leaf driver serves at most this many ungated sinks. Regions of 700
# spread over a whole channel and the bands beside it, and their local trees
# came 0.5 to 0.9 ns later than those of the compact gated groups, more
# than two balancing buffers make up.
set ::leaf_sinks 400
set ::trunk_rule clock_trunk

# Balancing
# Each tap may be a smaller buffer, each group may take at most two
# buffers in front of its leaf driver, and its leaf driver may be a smaller
# buffer or clock gate. The values are nominal gains in arrival at the slow
# corner. A balancing buffer also sharpens the leaf driver's input edge, so
# the balancing corrects them by what it measures on each group.
set ::pad_cells {
    sky130_fd_sc_hd__clkbuf_2 0.30
    sky130_fd_sc_hd__clkbuf_8 0.27
}
# Taps and leaf drivers drive long nets, so they keep strong cells: a
# weak cell whose delay placement estimates had set grew 0.6 to 1 ns slower
# on the global routes, where the nets ran round the macros. The delay is
# added by buffers beside the cell's input, whose own nets stay short.
set ::pad_limit 3
set ::tap_sizes {sky130_fd_sc_hd__clkbuf_16 0.0}
set ::tap_pad_cell sky130_fd_sc_hd__clkbuf_8
set ::tap_pad_gain 0.3
set ::tap_pad_limit 2
set ::leaf_sizes {
    sky130_fd_sc_hd__clkbuf_16 0.0 sky130_fd_sc_hd__clkbuf_8 0.05
    sky130_fd_sc_hd__sdlclkp_4 0.0 sky130_fd_sc_hd__sdlclkp_2 0.08
}
set ::balance_passes 8
set ::balance_tolerance 0.02
# Stop above 0.45 ns of spread between group means
# The design budget is 0.15 ns, which this tree misses at the slow corner
# (0.32 to 0.40 ns on placement). The stop sits just below the sign-off
# window of 0.5 ns for the port registers, above which no local tree can
# recover it.
set ::balance_limit 0.45
# Group passes in each of the two rounds on the global routes. A round ends
# earlier once no group is off by more than the tolerance or none has a
# better setting. With four, the last pass of run rel5 still found
# leaf_core_centre_west_1 0.171 ns late with five groups to change, and the
# group means ended 0.340 ns apart at ss; that group holds the port
# registers of pix_gray[4] to [6] and of sfo_ready, which came out 0.447 ns
# after the port registers' mean on the extracted routes. With six, on the
# same clock tree database the second round ended with no group to change,
# 0.167 ns apart at ss (run reroute_passes).
set ::reroute_passes 6

set ::trunk_cells {}
set ::trunk_nets {}
set ::trunk_groups {}
set ::trunk_macro_pins {}
set ::trunk_history {}

proc clean_name {name} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {/u_cell$} $name ""] _] _]
}

proc output_net {inst} {
    set term [$inst findITerm X]
    if {$term eq "NULL"} { set term [$inst findITerm GCLK] }
    return [$term getNet]
}

proc output_term {inst} {
    set term [$inst findITerm X]
    if {$term eq "NULL"} { set term [$inst findITerm GCLK] }
    return $term
}

proc input_term {inst} {
    set term [$inst findITerm A]
    if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    return $term
}

proc inst_point {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_point {net} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre_of {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Snap a point in microns to the nearest site, in its row's orientation
proc place_at {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
    set row [expr {round(([dbu $y] - [$core yMin]) / double($row_height))}]
    set row [expr {max(0, min($row, $rows - 1))}]
    set width [[$inst getMaster] getWidth]
    set x_dbu [expr {[$core xMin] + round(([dbu $x] - [$core xMin]) / double($site_width)) * $site_width}]
    set x_dbu [expr {max([$core xMin], min($x_dbu, [$core xMax] - $width))}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x_dbu [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master_name x y input_net {output ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_trunk: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    place_at $inst $x $y
    if {$output eq ""} { set output [new_net clknet_$name] }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $inst
    return $inst
}

# Keep-out boxes of the macros, in microns
# Boxes closer side by side than the narrowest channel are merged, so that
# the gap between the tables counts as blocked.
proc macro_boxes {} {
    if {[info exists ::trunk_macro_boxes]} { return $::trunk_macro_boxes }
    set halo $::env(MACRO_HALO)
    set boxes {}
    foreach inst [dict values [find_macros]] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
            [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set boxes [lsort -real -index 0 $boxes]
        for {set i 0} {$i < [llength $boxes] - 1 && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
                lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                if {$bx0 - $ax1 < 60.0 && min($ay1, $by1) > max($ay0, $by0)} {
                    set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set boxes [lreplace [lreplace $boxes $j $j] $i $i $box]
                    set merged 1
                    break
                }
            }
        }
    }
    set ::trunk_macro_boxes $boxes
    return $boxes
}

# Move a point out of any macro box to the nearest edge
proc free_point {point} {
    lassign $point x y
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - 5.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 5.0}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - 5.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 5.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    }
    return [list $x $y]
}

# Take the sinks off a clock port's net: flops and other cells, clock gates
# and macros. The macros are kept for the local trees.
proc detach_sinks {clock_net} {
    set pins {flop {} gate {}}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend ::trunk_macro_pins [dict create iterm $iterm clock [$clock_net getName] point [iterm_point $iterm]]
        } elseif {[string match *dlclkp* [$master getName]]} {
            dict lappend pins gate $iterm
        } else {
            dict lappend pins flop $iterm
        }
        $iterm disconnect
    }
    return $pins
}

# Points {x y} of the sinks behind a clock gate
proc gated_points {gate} {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend points [inst_point [$iterm getInst]] }
    }
    if {![llength $points]} { error "clock_trunk: [$gate getName] gates no sinks" }
    return $points
}

# Split points {x y ...} into a number of parts of equal size, each cut
# across the wider spread
proc split_points {points parts} {
    if {$parts <= 1} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set low [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $low / $parts}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

# Sort the sinks of core_clk into clusters, bounded by the middles of banks
# 2, 3, 4 and 5 and by the pin. The write channels and end zones fall in
# the outer clusters. Return {name {flops {{x y iterm} ...} gates {iterm ...}
# points {...}}} from west to east, where points holds every sink, gated or
# not.
proc core_clusters {pins root_x} {
    set macros [find_macros]
    set bounds [list $root_x]
    foreach bank {bank2 bank3 bank4 bank5} {
        set box [[dict get $macros $bank] getBBox]
        lappend bounds [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set bounds [lsort -real $bounds]
    set names {west read1 centre_west centre_east read2 east}
    set clusters {}
    foreach name $names { dict set clusters $name [dict create flops {} gates {} points {}] }
    set find {x {
        upvar bounds bounds names names
        set index 0
        foreach bound $bounds {
            if {$x < $bound} break
            incr index
        }
        return [lindex $names $index]
    }}
    foreach iterm [dict get $pins flop] {
        set point [inst_point [$iterm getInst]]
        set name [apply $find [lindex $point 0]]
        dict with clusters $name {
            lappend flops [list {*}$point $iterm]
            lappend points $point
        }
    }
    foreach entry $::trunk_macro_pins {
        if {[dict get $entry clock] ne "core_clk"} continue
        set name [apply $find [lindex [dict get $entry point] 0]]
        dict with clusters $name { lappend points [dict get $entry point] }
    }
    foreach iterm [dict get $pins gate] {
        set gated [gated_points [$iterm getInst]]
        set name [apply $find [lindex [centre_of $gated] 0]]
        dict with clusters $name {
            lappend gates $iterm
            lappend points {*}$gated
        }
    }
    dict for {name cluster} $clusters {
        if {![llength [dict get $cluster points]]} { error "clock_trunk: cluster $name of core_clk holds no sinks" }
    }
    return $clusters
}

proc cluster_centre {clusters names} {
    set points {}
    foreach name $names { lappend points {*}[dict get $clusters $name points] }
    return [centre_of $points]
}

# Split clusters, in order along the strip, into two runs of about equal
# sink count
proc split_clusters {clusters names} {
    set weights [lmap name $names { llength [dict get $clusters $name points] }]
    set total [tcl::mathop::+ {*}$weights]
    set best 1
    set best_gap $total
    set sum 0
    for {set i 1} {$i < [llength $names]} {incr i} {
        incr sum [lindex $weights [expr {$i - 1}]]
        if {abs($total - 2 * $sum) < $best_gap} {
            set best $i
            set best_gap [expr {abs($total - 2 * $sum)}]
        }
    }
    return [list [lrange $names 0 [expr {$best - 1}]] [lrange $names $best end]]
}

# Move x to the nearest column where a run from the band down to y meets
# no macro
proc free_column {x band_y y} {
    for {set tries 0} {$tries < 10} {incr tries} {
        set blocked {}
        foreach box [macro_boxes] {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $band_y > $y0 && $y < $y1} {
                set blocked $box
                break
            }
        }
        if {$blocked eq ""} { return $x }
        lassign $blocked x0 y0 x1 y1
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - 5.0 : $x1 + 5.0}]
    }
    error "clock_trunk: no free column near x = $x"
}

# Plan a branch point over clusters with levels of splitting left below it.
# Each node is {name parent x clusters}, and a node with no levels left is
# the tap of its one cluster, over the centre of its sinks or the nearest
# free column. A run of one cluster above the last level gets a stage with
# one output, which stands beside its parent, so that its own net carries
# the whole wire to its tap and is loaded like its cousins.
proc plan_branch {clusters names name parent parent_x levels band_y} {
    lassign [cluster_centre $clusters $names] x y
    if {$levels == 0} {
        if {[llength $names] != 1} { error "clock_trunk: $name would serve [llength $names] clusters" }
        return [list [list $name $parent [free_column $x $band_y $y] $names]]
    }
    if {[llength $names] == 1} { set x $parent_x }
    set nodes [list [list $name $parent $x $names]]
    set runs [expr {[llength $names] > 1 ? [split_clusters $clusters $names] : [list $names]}]
    set index 0
    foreach run $runs {
        set child [expr {$levels == 1 ? "tap_core_[lindex $run 0]" : "${name}_$index"}]
        lappend nodes {*}[plan_branch $clusters $run $child $name $x [expr {$levels - 1}] $band_y]
        incr index
    }
    return $nodes
}

# Split points {x y ...} into those beside or above the tables and the
# others. A region that reached from below the tables up through the gap
# between them to the north pins routed at 1.1 ns of slew on global routes,
# 1 ns later than estimated. The few sinks there are hung on the local trees
# after they are built.
# The north band above the tables counts across the whole centre zone,
# between the keep-outs of banks 3 and 4. An input register 10 um west of
# the code table in that band (u_input/pin_gray[1] at 2,407, 1,257 um) was
# left to a local tree whose leaf stood 200 um below it, got a far-sink
# buffer of its own, and arrived 0.854 ns after the core_clk mean of the
# port registers at ss, over sign-off's 0.5 ns (run clean_r2).
proc split_by_tables {points} {
    set macros [find_macros]
    set halo $::env(MACRO_HALO)
    set x0 [microns [[[dict get $macros code_table] getBBox] xMin]]
    set x1 [microns [[[dict get $macros vector_store] getBBox] xMax]]
    set y0 [expr {[microns [[[dict get $macros code_table] getBBox] yMin]] - $halo}]
    set band_x0 [expr {[microns [[[dict get $macros bank3] getBBox] xMax]] + $halo}]
    set band_x1 [expr {[microns [[[dict get $macros bank4] getBBox] xMin]] - $halo}]
    set band_y0 [microns [[[dict get $macros code_table] getBBox] yMax]]
    set high {}
    set low {}
    foreach point $points {
        lassign $point x y
        if {($x >= $x0 && $x <= $x1 && $y >= $y0) || ($x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0)} {
            lappend high $point
        } else {
            lappend low $point
        }
    }
    return [list $high $low]
}

# Lay a tap's leaf drivers: a buffer at the centre of each region of
# ungated sinks, and the cluster's clock gates, moved to the centre of the
# flops that they gate. Record each as a group.
proc lay_leaves {clock cluster_name flops gates tap_net} {
    lassign [split_by_tables $flops] high low

    # The sinks beside and above the tables form a group of their own, fed
    # from the tap through two buffers, so that the tap's strong driver
    # carries the long wire round the tables and the few sinks see the
    # depth of the larger local trees. Hung on a copy of the nearest buffer
    # of a local tree below the tables, they were fed by a 400 um net at
    # the last level, and reached 0.885 ns after the mean at ss with
    # 1.05 ns of clock slew (run tap_centre). With one feed buffer, the
    # seven sinks east of the pin stayed 0.285 ns early after balancing.
    if {[llength $high]} {
        set name leaf_${clock}_${cluster_name}_tables
        set point [free_point [centre_of $high]]
        set feed [add_buffer feed_$name $::trunk_cell {*}$point $tap_net]
        set feed [add_buffer feed_${name}_1 $::trunk_cell {*}$point [output_net $feed]]
        set leaf [add_buffer $name $::trunk_cell {*}$point [output_net $feed]]
        foreach sink $high { [lindex $sink 2] connect [output_net $leaf] }
        lappend ::trunk_groups [dict create name $name clock $clock tap $cluster_name leaf $leaf pads {}]
        puts [format "clock_trunk: %-44s at (%7.1f, %6.1f) um, %4d sinks" $name {*}$point [llength $high]]
    }
    set parts [expr {max(1, int(ceil([llength $low] / double($::leaf_sinks))))}]
    set regions [expr {[llength $low] ? [split_points $low $parts] : {}}]
    set index 0
    foreach region $regions {
        set name leaf_${clock}_${cluster_name}_$index
        set point [free_point [centre_of $region]]
        set leaf [add_buffer $name $::trunk_cell {*}$point $tap_net]
        foreach sink $region { [lindex $sink 2] connect [output_net $leaf] }
        lappend ::trunk_groups [dict create name $name clock $clock tap $cluster_name leaf $leaf pads {}]
        puts [format "clock_trunk: %-44s at (%7.1f, %6.1f) um, %4d sinks" $name {*}$point [llength $region]]
        incr index
    }
    foreach iterm $gates {
        set gate [$iterm getInst]
        set gated [gated_points $gate]

        # Start every gate at the strongest size, which the balancing may
        # lower by one step
        set strongest [lindex [lsearch -all -inline [dict keys $::leaf_sizes] *sdlclkp_*] 0]
        if {$strongest ne "" && [[$gate getMaster] getName] ne $strongest} {
            $gate swapMaster [[ord::get_db] findMaster $strongest]
        }
        set point [free_point [centre_of $gated]]
        place_at $gate {*}$point

        # Feed each gate through a buffer of its own. The gated groups are
        # compact, and without it their local trees came 0.4 to 0.9 ns
        # before those of the ungated regions.
        set feed [add_buffer feed_[clean_name [$gate getName]] $::trunk_cell {*}$point $tap_net]
        $iterm connect [output_net $feed]
        set name gate_${clock}_[clean_name [$gate getName]]
        lappend ::trunk_groups [dict create name $name clock $clock tap $cluster_name leaf $gate pads {}]
        puts [format "clock_trunk: %-44s at (%7.1f, %6.1f) um, %4d sinks" $name {*}$point [llength $gated]]
    }
}

proc build_core_trunk {} {
    set block [ord::get_db_block]
    set plan [strip_plan]
    set macros [find_macros]
    lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
    set clock_net [$block findNet core_clk]
    set root_x [lindex [port_point $clock_net] 0]
    set pins [detach_sinks $clock_net]
    if {![llength [dict get $pins flop]]} { error "clock_trunk: core_clk has no flops" }
    set clusters [core_clusters $pins $root_x]

    # Put every sink beside the tables under one cluster
    # Split at the pin, the seven sinks east of it made a group too small
    # for its feed buffers, 0.36 ns early on the global routes with every
    # balancing buffer in place.
    set table_sinks {}
    set owner ""
    set most 0
    dict for {name cluster} $clusters {
        lassign [split_by_tables [dict get $cluster flops]] high low
        lappend table_sinks {*}$high
        dict set clusters $name flops $low
        if {[llength $high] > $most} {
            set most [llength $high]
            set owner $name
        }
    }
    if {$owner ne ""} {
        dict set clusters $owner flops [concat [dict get $clusters $owner flops] $table_sinks]
    }

    # Run the trunk in the rows above the tables
    set tables_top [microns [[[dict get $macros code_table] getBBox] yMax]]
    set band_y [expr {($tables_top + $::env(MACRO_HALO) + $core_y1) / 2}]

    # Plan each side down to the taps
    # Both sides get as many levels as the side with more clusters needs.
    set sides {west {} east {}}
    dict for {name cluster} $clusters {
        dict lappend sides [expr {[lindex [cluster_centre $clusters $name] 0] < $root_x ? "west" : "east"}] $name
    }
    set most [tcl::mathfunc::max {*}[lmap {side names} $sides {llength $names}]]
    set levels [expr {max(1, int(ceil(log($most) / log(2) - 1e-9)))}]
    set nodes {}
    dict for {side names} $sides {
        if {![llength $names]} continue
        lappend nodes [list trunk_core_$side "" $root_x $names]
        lappend nodes {*}[plan_branch $clusters $names branch_core_$side trunk_core_$side $root_x $levels $band_y]
    }
    puts "clock_trunk: core_clk trunk of [expr {$levels + 1}] levels to [llength [dict keys $clusters]] taps"

    # Lay the side drivers at the pin, then each node from its parent
    set nets [dict create "" $clock_net]
    foreach node $nodes {
        lassign $node name parent x names
        set inst [add_buffer $name $::trunk_cell $x $band_y [dict get $nets $parent]]
        dict set nets $name [output_net $inst]
        lappend ::trunk_nets [output_net $inst]
        if {[string match tap_* $name]} {
            set cluster [dict get $clusters [lindex $names 0]]
            puts [format "clock_trunk: %-44s at (%7.1f, %6.1f) um, %4d sinks" $name $x $band_y [llength [dict get $cluster points]]]
            lay_leaves core [lindex $names 0] [dict get $cluster flops] [dict get $cluster gates] [output_net $inst]

            # Move the tap to the centre of its leaf drivers, so that the
            # band net, on its wide rule and strong driver, carries the
            # drop from the band and the tap net stays short
            set points {}
            foreach iterm [[output_net $inst] getITerms] {
                if {[$iterm isInputSignal]} { lappend points [inst_point [$iterm getInst]] }
            }
            set point [free_point [centre_of $points]]
            place_at $inst {*}$point
            puts [format "clock_trunk: %-44s moved to (%7.1f, %6.1f) um, the centre of its leaf drivers" $name {*}$point]
        } else {
            puts [format "clock_trunk: %-44s at (%7.1f, %6.1f) um" $name $x $band_y]
        }
    }
}

# Report the wire from the pin to each tap and from each tap to its leaf
# drivers, on the legalized places
proc report_lengths {} {
    foreach inst $::trunk_cells {
        if {![string match tap_* [$inst getName]]} continue
        set total 0.0
        set node $inst
        while {1} {
            set driver ""
            foreach iterm [[[$node findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set total [expr {$total + [distance [inst_point $node] [inst_point $driver]]}]
            set node $driver
        }
        set leaves {}
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} { lappend leaves [distance [inst_point $inst] [inst_point [$iterm getInst]]] }
        }
        puts [format "clock_trunk: %-44s %5.0f um from the pin, leaf drivers %.0f to %.0f um further" [$inst getName] \
            $total [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves]]
    }
}

proc build_control_trunk {} {
    set block [ord::get_db_block]
    set clock_net [$block findNet ctl_clk]
    set pins [detach_sinks $clock_net]
    set flops [lmap iterm [dict get $pins flop] { list {*}[inst_point [$iterm getInst]] $iterm }]
    if {![llength $flops]} { error "clock_trunk: ctl_clk has no flops" }

    # Lay one tap at the centre of every control sink
    set points [lmap flop $flops {lrange $flop 0 1}]
    foreach iterm [dict get $pins gate] { lappend points {*}[gated_points [$iterm getInst]] }
    # Drive the net to the tap from a root buffer at the pin
    # Driven by the pin, that net took a detour of about 2,000 um on one
    # global route (0.48 pF) and reached 2.1 ns of slew at ss (run
    # split_leaves). The root's net joins the trunk and its wide rule.
    set root_point [free_point [port_point $clock_net]]
    set root [add_buffer root_ctl $::trunk_cell {*}$root_point $clock_net]
    lappend ::trunk_nets [output_net $root]
    puts [format "clock_trunk: %-40s at (%7.1f, %6.1f) um" root_ctl {*}$root_point]
    set point [free_point [centre_of $points]]
    set tap [add_buffer tap_ctl_west $::trunk_cell {*}$point [output_net $root]]
    lappend ::trunk_nets [output_net $tap]
    puts [format "clock_trunk: %-40s at (%7.1f, %6.1f) um, %4d sinks" tap_ctl_west {*}$point [llength $points]]
    lay_leaves ctl west $flops [dict get $pins gate] [output_net $tap]
}

# Walk a clock tree from a net through buffers and clock gates. Return the
# sink pins, the nets that drive sinks directly and the cells passed.
proc walk_tree {net} {
    set sinks {}
    set leaves {}
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *dlclkp* [$master getName]]} {
                lappend cells $inst
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![$master isBlock] && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufinv|dlygate\d+sd\d+|dlymetal\d+s\d+s|mux4)_\d+$} [$master getName]]} {
                lappend cells $inst
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
                }
            } else {
                lappend sinks $iterm
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return [list $sinks $leaves $cells]
}

# Hang each macro clock pin on a buffer of its own beside the nearest driver
# of an ungated leaf net, with the same cell and input as that driver. On the
# leaf net itself, the wire to the macro slowed the flops' clock edges there
# to 170 ps at the typical corner, and the macro pin's to 230 ps.
proc hang_macro_pins {} {
    set leaves {}
    foreach group $::trunk_groups {
        if {![string match leaf_* [dict get $group name]]} continue
        foreach net [lindex [walk_tree [output_net [dict get $group leaf]]] 1] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves [dict get $group clock]_clk [list {*}[inst_point [$iterm getInst]] $net]
                }
            }
        }
    }

    # Hang a pin straight on a leaf driver that drives its own sinks,
    # because the balancing buffers go after the leaf driver and would
    # miss a copy beside it
    set drivers {}
    set firsts {}
    foreach group $::trunk_groups { dict set firsts [[dict get $group leaf] getName] 1 }
    foreach entry $::trunk_macro_pins {
        set iterm [dict get $entry iterm]
        set clock [dict get $entry clock]
        if {![dict exists $leaves $clock]} { error "clock_trunk: no leaf net of $clock for [$iterm getName]" }
        set ranked [lmap leaf [dict get $leaves $clock] { list [distance $leaf [dict get $entry point]] [lindex $leaf 2] }]
        lassign [lindex [lsort -real -index 0 $ranked] 0] gap net
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {[dict exists $firsts [$driver getName]]} {
            dict set drivers [$net getName] $net
        } elseif {![dict exists $drivers [$net getName]]} {
            set buffer [add_buffer macro_[clean_name [$driver getName]] [[$driver getMaster] getName] \
                {*}[inst_point $driver] [[$driver findITerm A] getNet]]
            dict set drivers [$net getName] [output_net $buffer]
        }
        $iterm connect [dict get $drivers [$net getName]]
        puts [format "clock_trunk: %s beside %s, driver %.0f um away" [$iterm getName] [$net getName] $gap]
    }
}

# Rising-edge arrival in ns at a pin, midway between early and late
proc pin_arrival {pin clock scene} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
                    && $path_scene eq $scene && $path_clock eq $clock} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean arrival of each group's sinks at a scene
proc group_arrivals {scene} {
    sta::worst_slack -max
    set means {}
    foreach group $::trunk_groups {
        set values {}
        foreach iterm [lindex [walk_tree [output_net [dict get $group leaf]]] 0] {
            set time [pin_arrival [sta::find_pin [$iterm getName]] [dict get $group clock]_clk $scene]
            if {$time ne ""} { lappend values $time }
        }
        if {![llength $values]} { error "clock_trunk: no arrival measured under [dict get $group name] at $scene" }
        dict set means [dict get $group name] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Balancing of one group: a leaf size and up to two buffers after it
proc group_setting {group} {
    set size [[[dict get $group leaf] getMaster] getName]
    if {![dict exists $::leaf_sizes $size]} { set size "" }
    return [list $size [lmap inst [dict get $group pads] {[$inst getMaster] getName}]]
}

# Every setting that a group may take
proc settings {current} {
    set lists [list {}]
    set last [list {}]
    for {set count 1} {$count <= $::pad_limit} {incr count} {
        set longer {}
        foreach masters $last {
            dict for {master delay} $::pad_cells { lappend longer [list {*}$masters $master] }
        }
        lappend lists {*}$longer
        set last $longer
    }
    set size [lindex $current 0]
    set sizes [list $size]
    if {$size ne ""} {
        set kind [regsub {_\d+$} $size ""]
        set sizes [lsearch -all -inline [dict keys $::leaf_sizes] ${kind}_*]
    }
    set found {}
    foreach size $sizes {
        foreach masters $lists { lappend found [list $size $masters] }
    }
    return $found
}

# Set a group's leaf size and the buffers after its leaf driver, beside it.
# Return the group.
proc set_setting {group setting} {
    lassign $setting size masters
    set leaf [dict get $group leaf]
    set input [input_term $leaf]
    set pads [dict get $group pads]
    if {[llength $pads]} {
        set source [[[lindex $pads 0] findITerm A] getNet]
        set last_net [$input getNet]
        $input disconnect
        foreach inst $pads {
            set net [output_net $inst]
            set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        $input connect $source
    }
    if {$size ne "" && $size ne [[$leaf getMaster] getName]} {
        $leaf swapMaster [[ord::get_db] findMaster $size]
    }
    set pads {}
    set net [$input getNet]
    set index 0
    foreach master $masters {
        incr index
        set inst [add_buffer pad_[dict get $group name]_$index $master {*}[inst_point $leaf] $net]
        set net [output_net $inst]
        lappend pads $inst
    }
    if {[llength $pads]} {
        $input disconnect
        $input connect $net
    }
    dict set group pads $pads
    return $group
}

# Nominal gain in group arrival of a setting
proc setting_delay {setting} {
    lassign $setting size masters
    set delay [expr {$size eq "" ? 0.0 : [dict get $::leaf_sizes $size]}]
    foreach master $masters { set delay [expr {$delay + [dict get $::pad_cells $master]}] }
    return $delay
}

# Gain of a setting for one group: what was measured on it, else an
# interpolation between the measured settings with the nearest nominal
# gains, which keeps the search from swinging between settings
proc setting_gain {name setting} {
    set nominal [setting_delay $setting]
    if {$nominal == 0.0} { return 0.0 }
    if {[dict exists $::trunk_history $name seen $setting]} { return [dict get $::trunk_history $name seen $setting] }
    set points [list {0.0 0.0}]
    if {[dict exists $::trunk_history $name seen]} {
        dict for {seen gain} [dict get $::trunk_history $name seen] { lappend points [list [setting_delay $seen] $gain] }
    }
    set points [lsort -real -index 0 $points]
    set below [lindex $points 0]
    set above ""
    foreach point $points {
        if {[lindex $point 0] <= $nominal} { set below $point } elseif {$above eq ""} { set above $point }
    }
    if {$above ne "" && [lindex $above 0] > [lindex $below 0]} {
        set part [expr {($nominal - [lindex $below 0]) / ([lindex $above 0] - [lindex $below 0])}]
        return [expr {[lindex $below 1] + $part * ([lindex $above 1] - [lindex $below 1])}]
    }
    set slope [expr {[lindex $below 0] > 0.0 ? min(1.5, max(0.5, [lindex $below 1] / [lindex $below 0])) : 1.0}]
    return [expr {[lindex $below 1] + $slope * ($nominal - [lindex $below 0])}]
}

# Note the arrival of a group under its present setting. The first
# arrival without balancing is the group's bare arrival.
proc note_arrival {name setting arrival} {
    if {![dict exists $::trunk_history $name bare] || [setting_delay $setting] == 0.0} {
        dict set ::trunk_history $name bare [expr {$arrival - [setting_gain $name $setting]}]
        return
    }
    dict set ::trunk_history $name seen $setting [expr {$arrival - [dict get $::trunk_history $name bare]}]
}

# Plan the settings of each clock's groups for the latest bare group, at
# the slow corner. Return the worst offset and the new settings by group
# name.
proc plan_balance {label} {
    set now [group_arrivals slow]
    set targets {}
    foreach group $::trunk_groups {
        set name [dict get $group name]
        note_arrival $name [group_setting $group] [dict get $now $name]
        set clock [dict get $group clock]
        set bare [dict get $::trunk_history $name bare]
        if {![dict exists $targets $clock] || $bare > [dict get $targets $clock time]} {
            dict set targets $clock [dict create time $bare name $name]
        }
    }
    set worst 0.0
    set worst_name ""
    set changes {}
    foreach group $::trunk_groups {
        set name [dict get $group name]
        set setting [group_setting $group]
        set target [dict get $targets [dict get $group clock] time]
        set offset [expr {[dict get $now $name] - $target}]
        if {abs($offset) > $worst} {
            set worst [expr {abs($offset)}]
            set worst_name $name
        }
        if {[info exists ::trunk_verbose]} {
            puts [format "clock_trunk: %s %-44s %.3f ns, %+.3f, setting %s" $label $name \
                [dict get $now $name] $offset [regsub -all {sky130_fd_sc_hd__} $setting ""]]
        }
        if {abs($offset) <= $::balance_tolerance} continue
        set wanted [expr {$target - [dict get $::trunk_history $name bare]}]
        set best $setting
        set best_error [expr {abs($offset)}]
        foreach candidate [settings $setting] {
            set error [expr {abs([setting_gain $name $candidate] - $wanted)}]
            if {$error < $best_error - 0.005} {
                set best $candidate
                set best_error $error
            }
        }
        if {$best ne $setting} { dict set changes $name $best }
    }
    dict for {clock target} $targets {
        puts [format "clock_trunk: %s, %s sets the %s_clk target of %.3f ns" $label [dict get $target name] $clock [dict get $target time]]
    }
    puts [format "clock_trunk: %s, %s is %.3f ns off, %d groups to change" $label $worst_name $worst [dict size $changes]]
    return [list $worst $changes]
}

proc apply_balance {changes} {
    set groups {}
    foreach group $::trunk_groups {
        if {[dict exists $changes [dict get $group name]]} {
            set group [set_setting $group [dict get $changes [dict get $group name]]]
        }
        lappend groups $group
    }
    set ::trunk_groups $groups
}

# Mean group arrival under each tap at the slow corner
proc tap_means {{parasitics placement}} {
    set block [ord::get_db_block]
    if {$parasitics eq "placement"} { detailed_placement }
    estimate_parasitics -$parasitics
    set now [group_arrivals slow]
    set means {}
    foreach group $::trunk_groups {
        dict lappend means tap_[dict get $group clock]_[dict get $group tap] [dict get $now [dict get $group name]]
    }
    dict for {name values} $means {
        dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc tap_gain {setting} {
    lassign $setting size pads
    return [expr {[dict get $::tap_sizes $size] + $pads * $::tap_pad_gain}]
}

# Set a tap's cell and the balancing buffers in front of it
proc set_tap {name setting} {
    set block [ord::get_db_block]
    lassign $setting size count
    set tap [$block findInst $name]
    set input [$tap findITerm A]
    set index 1
    set pads {}
    while {[set pad [$block findInst pad_${name}_$index]] ne "NULL"} {
        lappend pads $pad
        incr index
    }
    if {[llength $pads]} {
        set source [[[lindex $pads 0] findITerm A] getNet]
        $input disconnect
        foreach pad $pads {
            set net [output_net $pad]
            set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $pad]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
        }
        $input connect $source
    }
    if {$size ne [[$tap getMaster] getName]} { $tap swapMaster [[ord::get_db] findMaster $size] }
    set net [$input getNet]
    for {set index 1} {$index <= $count} {incr index} {
        set net [output_net [add_buffer pad_${name}_$index $::tap_pad_cell {*}[inst_point $tap] $net]]
    }
    if {$count} {
        $input disconnect
        $input connect $net
    }
}

# Set each tap for the mean arrival of its groups against the latest tap of
# its clock, before the groups are balanced one by one. A second pass
# corrects the nominal gains by what the first one measured.
proc balance_taps {{parasitics placement} {congestion ""}} {
    set settings {}
    foreach size [dict keys $::tap_sizes] {
        for {set pads 0} {$pads <= $::tap_pad_limit} {incr pads} { lappend settings [list $size $pads] }
    }
    set chosen {}
    set block [ord::get_db_block]
    if {$parasitics eq "global_routing"} {
        # On the routes, take the settings as they stand as the start: the
        # bare arrival is the measured one less the nominal gain
        set bare {}
        dict for {name mean} [tap_means $parasitics] {
            set tap [$block findInst $name]
            set count 0
            while {[$block findInst pad_${name}_[expr {$count + 1}]] ne "NULL"} { incr count }
            set setting [list [[$tap getMaster] getName] $count]
            dict set chosen $name $setting
            dict set bare $name [expr {$mean - [tap_gain $setting]}]
        }
    } else {
        set bare [tap_means $parasitics]
    }
    set errors {}
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {$pass == 2} {
            dict for {name mean} [tap_means $parasitics] {
                set gain [tap_gain [dict get $chosen $name]]
                if {$gain > 0.0} { dict set errors $name [expr {$mean - [dict get $bare $name] - $gain}] }
            }
        }
        if {$parasitics eq "global_routing"} { global_route -start_incremental }
        set latest {}
        dict for {name mean} $bare {
            set clock [lindex [split $name _] 1]
            if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} { dict set latest $clock $mean }
        }
        dict for {name mean} $bare {
            set wanted [expr {[dict get $latest [lindex [split $name _] 1]] - $mean}]
            set error [expr {[dict exists $errors $name] ? [dict get $errors $name] : 0.0}]
            set best ""
            set best_error 1e9
            foreach setting $settings {
                set gain [tap_gain $setting]
                if {$gain > 0.0} { set gain [expr {$gain + $error}] }
                if {abs($gain - $wanted) < $best_error - 0.005} {
                    set best $setting
                    set best_error [expr {abs($gain - $wanted)}]
                }
            }
            if {![dict exists $chosen $name] || [dict get $chosen $name] ne $best} { set_tap $name $best }
            dict set chosen $name $best
            puts [format "clock_trunk: %s pass %d, %-36s bare %.3f ns, %.3f ns early, %s and %d buffers" $parasitics $pass $name $mean \
                $wanted [regsub {sky130_fd_sc_hd__} [lindex $best 0] ""] [lindex $best 1]]
        }
        if {$parasitics eq "global_routing"} {
            detailed_placement
            global_route -end_incremental -allow_congestion -congestion_report_file $congestion
        }
    }
}

# Balance the groups on legal places
proc balance_groups {} {
    for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
        detailed_placement
        estimate_parasitics -placement
        lassign [plan_balance "balance pass $pass"] worst changes
        if {$worst <= $::balance_tolerance || ![dict size $changes] || $pass == $::balance_passes} break
        apply_balance $changes
    }
}

# Rebalance the groups on the global routes, numbering the passes from first
proc reroute_groups {congestion first} {
    set last [expr {$first + $::reroute_passes - 1}]
    for {set pass $first} {$pass <= $last} {incr pass} {
        estimate_parasitics -global_routing
        lassign [plan_balance "reroute pass $pass"] worst changes
        if {$worst <= $::balance_tolerance || ![dict size $changes] || $pass == $last} break
        global_route -start_incremental
        apply_balance $changes
        detailed_placement
        global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    }
}

# Move each group's bare arrival by the change that a tap setting made to
# its arrival, with its own setting unchanged
proc shift_bare {before after} {
    foreach group $::trunk_groups {
        set name [dict get $group name]
        if {![dict exists $::trunk_history $name bare]} continue
        set change [expr {[dict get $after $name] - [dict get $before $name]}]
        dict set ::trunk_history $name bare [expr {[dict get $::trunk_history $name bare] + $change}]
    }
}

# Balance the groups again on the global routes, since the local trees
# under the tables route far heavier than estimated. Only leaf drivers and
# the buffers in front of them change, inside an incremental route, so the
# band nets with the non-default rule are never rerouted. The tap nets are
# released for it and held again after it.
proc rebalance_groups {congestion} {
    load_groups
    set_propagated_clock [all_clocks]
    set taps [get_nets clknet_tap_*]
    unset_dont_touch $taps

    # Set the taps first: a tap that placement estimates had made small
    # can drive a tap net that the router takes round a macro, and no
    # balancing of the groups below it makes up for that
    set trunk [get_nets -quiet {clknet_trunk_* clknet_branch_*}]
    if {[llength $trunk]} { unset_dont_touch $trunk }
    balance_taps global_routing $congestion
    if {[llength $trunk]} { set_dont_touch $trunk }
    reroute_groups $congestion 1

    # Set the taps again and rebalance the groups below them. The first tap
    # setting measures the groups with the padding that placement estimates
    # gave them, and once the groups are rebalanced the taps can be a
    # buffer or more off, which the groups' own padding cannot take up.
    estimate_parasitics -global_routing
    set before [group_arrivals slow]
    if {[llength $trunk]} { unset_dont_touch $trunk }
    balance_taps global_routing $congestion
    estimate_parasitics -global_routing
    shift_bare $before [group_arrivals slow]
    if {[llength $trunk]} { set_dont_touch $trunk }
    reroute_groups $congestion [expr {$::reroute_passes + 1}]
    set_dont_touch $taps

    # Estimate on placement once before the routes again. The estimate on the
    # routes alone leaves the nets that the balancing changed marked as
    # stale, and the next repair stops on them (EST-0104).
    estimate_parasitics -placement
    check_balance global_routing
}

# Keep the groups in the database for the balancing on global routes, with
# the gain last measured for each. Their buffers are found again by name.
proc save_groups {} {
    set block [ord::get_db_block]
    set value [lmap group $::trunk_groups {
        set name [dict get $group name]
        list $name [dict get $group clock] [dict get $group tap] [[dict get $group leaf] getName] \
            [format %.4f [setting_gain $name [group_setting $group]]]
    }]
    set property [odb::dbStringProperty_find $block trunk_groups]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block trunk_groups $value
    } else {
        $property setValue $value
    }
}

proc load_groups {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block trunk_groups]
    if {$property eq "NULL" || ![llength [$property getValue]]} {
        error "clock_trunk: the database holds no trunk groups"
    }
    set ::trunk_groups {}
    foreach entry [$property getValue] {
        lassign $entry name clock tap leaf_name gain
        set leaf [$block findInst $leaf_name]
        if {$leaf eq "NULL"} { error "clock_trunk: group $name has lost its leaf driver" }
        set pads {}
        for {set index 1} {[set inst [$block findInst pad_${name}_$index]] ne "NULL"} {incr index} {
            lappend pads $inst
        }
        set group [dict create name $name clock $clock tap $tap leaf $leaf pads $pads]
        lappend ::trunk_groups $group
        if {$gain ne "" && $gain != 0.0} { dict set ::trunk_history $name seen [group_setting $group] $gain }
    }
    puts "clock_trunk: [llength $::trunk_groups] groups read from the database"
}

# Report the group means at both corners and hold their spread to the limit
proc check_balance {{parasitics placement}} {
    if {$parasitics eq "placement"} { detailed_placement }
    estimate_parasitics -$parasitics
    set arrivals [dict create slow [group_arrivals slow] fast [group_arrivals fast]]
    foreach group $::trunk_groups {
        set name [dict get $group name]
        puts [format "clock_trunk: %-40s slow %.3f ns, fast %.3f ns, %s" $name \
            [dict get $arrivals slow $name] [dict get $arrivals fast $name] \
            [regsub -all {sky130_fd_sc_hd__} [group_setting $group] ""]]
    }
    set failed {}
    foreach clock {core ctl} {
        foreach scene {slow fast} {
            set means {}
            foreach group $::trunk_groups {
                if {[dict get $group clock] eq $clock} { lappend means [dict get $arrivals $scene [dict get $group name]] }
            }
            set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
            puts [format "clock_trunk: %s_clk group means spread %.3f ns at %s" $clock $spread $scene]
            if {$spread > $::balance_limit} { lappend failed "${clock}_clk at $scene ([format %.3f $spread] ns)" }
        }
    }
    if {[llength $failed]} {
        error "clock_trunk: group means spread above $::balance_limit ns: [join $failed {, }]"
    }
}

# Give the registers far from their clock driver buffers of their own
# The tree builder stops splitting a region at 15 sinks, so in a sparse
# group a leaf net can run 300 to 460 um to a few registers, and it left
# one register on a branch net 780 um from its driver (run table_group:
# clock-pin slew 340 ps at tt, 150 allowed, on 15 pins). Every net of a
# local tree with a register farther than far_sink from its driver has its
# registers split into regions no wider than region_span, each fed by a
# buffer at its centre. The balancing that follows sees the added stage.
set ::far_sink 150.0
set ::region_span 120.0
set ::region_cell sky130_fd_sc_hd__clkbuf_8

proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_regions {points} {
    if {[llength $points] <= 1 || [span_of $points] <= $::region_span} { return [list $points] }
    lassign [split_points $points 2] low high
    return [concat [split_regions $low] [split_regions $high]]
}

proc split_far_sinks {} {
    set nets {}
    foreach group $::trunk_groups {
        foreach net [lindex [walk_tree [output_net [dict get $group leaf]]] 1] { dict set nets [$net getName] $net }
    }
    set split 0
    set buffers 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock_trunk: net $name has no driver" }
        set origin [iterm_point [output_term $driver]]
        set flops {}
        set far 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp)_} [$master getName]]} continue
            set point [iterm_point $iterm]
            lappend flops [list {*}$point $iterm]
            set far [expr {max($far, [distance $point $origin])}]
        }
        if {$far <= $::far_sink} continue
        set index 0
        foreach region [split_regions $flops] {
            set point [free_point [centre_of $region]]
            set buffer [add_buffer split_[clean_name $name]_$index $::region_cell {*}$point $net]
            set ::trunk_cells [lrange $::trunk_cells 0 end-1]
            foreach sink $region {
                [lindex $sink 2] disconnect
                [lindex $sink 2] connect [output_net $buffer]
            }
            incr index
        }
        puts [format "clock_trunk: %s had a register %.0f um from its driver, %d registers now on %d region buffers" \
            $name $far [llength $flops] $index]
        incr split
        incr buffers $index
    }
    puts "clock_trunk: $split local tree nets split, $buffers region buffers"
}

# Every register clock pin must sit under a group
proc check_trunk_sinks {} {
    set reached {}
    foreach group $::trunk_groups {
        foreach iterm [lindex [walk_tree [output_net [dict get $group leaf]]] 0] {
            dict set reached [$iterm getName] 1
        }
    }
    set missing 0
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        if {[string match *dlclkp* [[[$pin instance] liberty_cell] name]]} continue
        if {![dict exists $reached [[sta::sta_to_db_pin $pin] getName]]} {
            incr missing
            if {$missing <= 10} { puts "clock_trunk: [get_full_name $pin] is not under a trunk" }
        }
    }
    if {$missing} { error "clock_trunk: $missing register clock pins are not under a trunk" }
    puts "clock_trunk: [dict size $reached] clock pins under the trunks"
}

# No cell of either clock network may be one that the kit update bans
proc check_clock_cells {} {
    set block [ord::get_db_block]
    set banned {}
    set count 0
    foreach clock {core_clk ctl_clk} {
        foreach inst [lindex [walk_tree [$block findNet $clock]] 2] {
            incr count
            set master [[$inst getMaster] getName]
            foreach pattern $::banned_cells {
                if {[string match $pattern $master]} { lappend banned "[$inst getName] ($master)" }
            }
        }
    }
    if {[llength $banned]} {
        error "clock_trunk: [llength $banned] clock cells are banned by the kit update: [lrange $banned 0 9]"
    }
    puts "clock_trunk: $count clock cells, none banned"
}

# Route the band nets at double width and spacing, and keep repair off
# every trunk net. The tap nets, which drop into the crowded channels and
# carry the balancing cells, keep the default rule.
proc apply_trunk_rule {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::trunk_rule] eq "NULL"} {
        create_ndr -name $::trunk_rule -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
    }
    set count 0
    foreach net $::trunk_nets {
        if {![string match clknet_tap_* [$net getName]]} {
            assign_ndr -ndr $::trunk_rule -net [$net getName]
            incr count
        }
        set_dont_touch [get_nets [$net getName]]
    }
    puts "clock_trunk: $count band nets on rule $::trunk_rule, [llength $::trunk_nets] trunk nets dont-touch"
}

proc report_trunk {} {
    foreach inst $::trunk_cells {
        if {[string match pad_* [$inst getName]]} continue
        puts [format "clock_trunk: %-52s (%7.1f, %6.1f) %s" [$inst getName] {*}[inst_point $inst] \
            [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]]
    }
}

# Build both trunks and their local trees, and balance them
proc build_clock_trunks {} {
    build_core_trunk
    build_control_trunk

    # Legalize the trunks and hold them, since the tree builder moves the
    # drivers of the nets that it is given
    detailed_placement
    foreach inst $::trunk_cells { $inst setPlacementStatus FIRM }
    report_lengths
    apply_trunk_rule

    # Build the local trees
    set nets {}
    foreach group $::trunk_groups { lappend nets [output_net [dict get $group leaf]] }
    puts "clock_trunk: building local trees on [llength $nets] nets"
    set_dont_use $::banned_cells
    clock_tree_synthesis \
        -clk_nets [join [lmap net $nets {$net getName}] " "] \
        -buf_list $::tree_cells \
        -root_buf $::trunk_cell \
        -sink_clustering_enable \
        -repair_clock_nets \
        -apply_ndr none

    # Restore the flow's own dont-use list, which holds the lpflow cells
    # that the unset above also releases
    unset_dont_use $::banned_cells
    set_dont_use $::env(DONT_USE_CELLS)

    # Hang the macros and the sinks beside the tables on the trees, and
    # check the sinks and cells
    hang_macro_pins
    split_far_sinks
    check_trunk_sinks
    check_clock_cells

    # Balance the groups
    # The balancing cells hang on the trunk nets, so the nets are released
    # for it and held again after it.
    set_propagated_clock [all_clocks]
    foreach net $::trunk_nets { unset_dont_touch [get_nets [$net getName]] }
    balance_taps
    balance_groups
    foreach net $::trunk_nets { set_dont_touch [get_nets [$net getName]] }
    check_clock_cells
    check_balance
    save_groups
    report_trunk
}
