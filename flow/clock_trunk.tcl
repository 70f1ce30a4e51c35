# Clock trunks and local trees

# Cells and spacing
# A trunk segment of 1,460 um of met3 loads a clkbuf_16 with about 320 fF,
# for a slew near 0.5 ns at the slow corner, which its few long stages
# accept. A branch segment of 750 um keeps the slew near 0.3 ns.
set ::trunk_cell sky130_fd_sc_hd__clkbuf_16
set ::trunk_segment 1460.0
set ::branch_segment 750.0
set ::tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set ::cluster_gap 400.0
set ::narrowest_channel 60.0

# Cells that the kit update bans. The tree builder draws its dummy loads
# from every inverter that is not marked dont-use, clkinv_1 among them.
set ::banned_cells {
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__mux4* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1
}

# Branches and local trees
# Each tap drives a compact region, so that the tree builder gives all its
# sinks the same depth. A trunk node drives its branches through hubs beside
# it, so that its own load does not change with the branches. A branch longer
# than the direct reach starts with a buffer beside its hub.
set ::region_size 350
set ::region_extent 350.0
set ::direct_sinks 24
set ::hub_fanout 8
set ::direct_reach 300.0
set ::column_gap 100.0

# Cells for balancing, with their delay in ns at the slow corner into the
# next one. The balancing replaces these by the delays that it measures. Only
# clock buffers are used, because the kit update bans the delay cells and the
# smallest clock buffer and inverter. A clkbuf_4 gives the most delay for its
# area, and a clkbuf_2 is about 50 ps faster. The groups beside the root lack
# up to 4.7 ns, which takes a chain of about 20.
set ::pad_cells {
    sky130_fd_sc_hd__clkbuf_2 0.19
    sky130_fd_sc_hd__clkbuf_4 0.24
}
set ::pad_limit 24
set ::pad_floor 0.22
set ::balance_passes 8
set ::balance_tolerance 0.025
set ::pad_rework 0.4
set ::reroute_passes 5

# Balancing at the slow corner leaves the heavily padded groups near the root
# up to 0.2 ns early at the fast corner, since the wire-loaded trunk stages
# of the far groups scale less between corners than pad cells do. The limit
# on the spread of the group means at either corner leaves room for that.
set ::balance_limit 0.25

# Set ::trunk_verbose to print every group in every balance pass.
set ::trunk_cells {}
set ::trunk_hubs {}
set ::trunk_groups {}
set ::trunk_macro_pins {}

proc clean_name {name} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {/u_cell$} $name ""] _] _]
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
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

proc path_length {path} {
    set total 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set total [expr {$total + [distance $start $end]}]
    }
    return $total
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

proc add_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_trunk: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    place_at $inst $x $y
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    lappend ::trunk_cells $inst
    return $inst
}

# Keep-out boxes of the macros, in microns
# Boxes closer side by side than the narrowest channel are merged, so that no
# branch runs down the gap between the tables. The router found no room for
# a clock wire there beside the signals from the north pins.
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
                if {$bx0 - $ax1 < $::narrowest_channel && min($ay1, $by1) > max($ay0, $by0)} {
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

proc crosses_macro {x0 y0 x1 y1} {
    foreach box [macro_boxes] {
        lassign $box bx0 by0 bx1 by1
        if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 1
        }
    }
    return 0
}

# Move x to the nearest column where a vertical run from y0 to y1 meets no macro
proc free_column {x y0 y1} {
    for {set tries 0} {$tries < 10} {incr tries} {
        set blocked {}
        foreach box [macro_boxes] {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
                set blocked $box
                break
            }
        }
        if {$blocked eq ""} { return $x }
        lassign $blocked bx0 by0 bx1 by1
        set x [expr {$x - $bx0 < $bx1 - $x ? $bx0 - 5.0 : $bx1 + 5.0}]
    }
    error "clock_trunk: no free column near x = $x"
}

# Path between two points, straight where no macro is in the way or the end
# lies between macros, else up or down a free column to the band at band_y,
# along it, and down or up a free column to the end
proc band_path {from to band_y} {
    lassign $from x0 y0
    lassign $to x1 y1
    if {![crosses_macro $x0 $y0 $x1 $y1] || [crosses_macro $x1 $y1 $x1 $y1]} { return [list $from $to] }
    set column0 [free_column $x0 $y0 $band_y]
    set column1 [free_column $x1 $y1 $band_y]
    if {[crosses_macro $column0 $band_y $column1 $band_y]} {
        error "clock_trunk: the band at y = $band_y meets a macro between x = $column0 and $column1"
    }
    return [list $from [list $column0 $y0] [list $column0 $band_y] [list $column1 $band_y] [list $column1 $y1] $to]
}

# Lay buffers along a path, one every segment at most and the last at the
# end. With at_start, the first one sits at the start, so that the net that
# feeds the path carries no long wire. Intermediate buffers are named
# ${name}_r1 and so on. Return the buffers from the first to the last.
proc lay_branch {name input_net path {at_start 0} {segment ""}} {
    if {$segment eq ""} { set segment $::branch_segment }
    set total [path_length $path]
    set count [expr {max(1, int(ceil($total / $segment - 1e-9)))}]
    set net $input_net
    set insts {}
    for {set i [expr {$at_start ? 0 : 1}]} {$i <= $count} {incr i} {
        set left [expr {$total * $i / $count}]
        set point [lindex $path end]
        foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
            set length [distance $start $end]
            if {$left <= $length + 1e-6} {
                set part [expr {$length > 0 ? $left / $length : 0.0}]
                set point [list [expr {[lindex $start 0] + $part * ([lindex $end 0] - [lindex $start 0])}] \
                    [expr {[lindex $start 1] + $part * ([lindex $end 1] - [lindex $start 1])}]]
                break
            }
            set left [expr {$left - $length}]
        }
        set inst [add_buffer [expr {$i == $count ? $name : "${name}_r[expr {$i + $at_start}]"}] $::trunk_cell {*}$point $net]
        set net [output_net $inst]
        lappend insts $inst
    }
    return $insts
}

# Take the sinks off a clock port's net: flops and other cells, clock gates
# and macros, the last kept for the local trees
proc detach_sinks {clock_net} {
    set pins {flop {} gate {} macro {}}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            dict lappend pins macro $iterm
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

# Split points {x y iterm} at the median of their wider spread until each
# part has at most the region size and spans at most the region extent
proc split_region {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $::region_size && max($width, $height) <= $::region_extent} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]]] [split_region [lrange $sorted $half end]]]
}

# Lay the trunk from a driver along a path, a node every trunk segment at
# most. Return the nodes {name x y net}.
proc lay_trunk {name input_net path} {
    set nodes {}
    foreach inst [lay_branch $name $input_net $path 0 $::trunk_segment] {
        lappend nodes [list [$inst getName] {*}[inst_point $inst] [output_net $inst]]
    }
    return $nodes
}

# Output net of a hub beside a trunk node with room for one more branch
proc hub_net {node} {
    lassign $node node_name node_x node_y node_net
    if {![dict exists $::trunk_hubs $node_name] || [dict get $::trunk_hubs $node_name load] >= $::hub_fanout} {
        set count [expr {[dict exists $::trunk_hubs $node_name] ? [dict get $::trunk_hubs $node_name count] : 0}]
        set hub [add_buffer hub_${node_name}_$count $::trunk_cell $node_x $node_y $node_net]
        dict set ::trunk_hubs $node_name [dict create net [output_net $hub] load 0 count [incr count]]
    }
    dict with ::trunk_hubs $node_name { incr load }
    return [dict get $::trunk_hubs $node_name net]
}

# Lay a branch from a net at a point and record it as a group that the
# balancing pads on its own
proc lay_group {clock branch net point band_y {path ""}} {
    if {$path eq ""} { set path [band_path $point [dict get $branch point] $band_y] }
    set insts [lay_branch [dict get $branch name] $net $path [expr {[path_length $path] > $::direct_reach}]]
    foreach iterm [dict get $branch pins] { $iterm connect [output_net [lindex $insts end]] }
    lappend ::trunk_groups [dict create name [dict get $branch name] clock $clock \
        root [lindex $insts 0] last [lindex $insts end] pads {}]
    puts [format "clock_trunk: %-48s at (%7.1f, %6.1f) um, %4d sinks, %d buffers" \
        [dict get $branch name] {*}[dict get $branch point] [llength [dict get $branch pins]] [llength $insts]]
}

# Hang each branch {name point pins} on a hub beside its nearest trunk node.
# Branches that run along the band to a column that they share start from a
# hub of their own at the column, so that the band carries one wire for them.
# A long branch starts with a buffer beside its hub, so that no long wire
# loads the hub.
proc hang_branches {clock nodes branches band_y} {
    set ::trunk_hubs {}
    set by_node {}
    foreach branch $branches {
        set ranked [lmap node $nodes { list [distance [lrange $node 1 2] [dict get $branch point]] $node }]
        dict lappend by_node [lindex [lsort -real -index 0 $ranked] 0 1] $branch
    }
    dict for {node list} $by_node {
        lassign $node node_name node_x node_y node_net
        set columns [dict create direct {}]
        set runs {}
        foreach branch $list {
            set path [band_path [list $node_x $node_y] [dict get $branch point] $band_y]
            if {[llength $path] > 2 && abs([lindex $path 3 0] - $node_x) > $::direct_reach} {
                lappend runs [list [lindex $path 3 0] $branch]
            } else {
                dict lappend columns direct $branch
            }
        }
        set last ""
        foreach run [lsort -real -index 0 $runs] {
            lassign $run x branch
            if {$last eq "" || $x - $last > $::column_gap} { set column [format %.0f $x] }
            dict lappend columns $column $branch
            set last $x
        }
        dict for {column shared} $columns {
            if {$column eq "direct" || [llength $shared] < 2} {
                foreach branch $shared { lay_group $clock $branch [hub_net $node] [list $node_x $node_y] $band_y }
                continue
            }
            set point [list $column $band_y]
            set hub [lindex [lay_branch hub_${node_name}_at_$column [hub_net $node] [list [list $node_x $node_y] $point] 1] end]
            set column_node [list [$hub getName] {*}$point [output_net $hub]]
            lassign [split_drops $point $shared $band_y] drops others
            set fanout [expr {[llength $others] + [dict size $drops]}]
            foreach branch $others {
                set net [expr {$fanout <= $::hub_fanout ? [output_net $hub] : [hub_net $column_node]}]
                lay_group $clock $branch $net $point $band_y
            }
            dict for {drop_x list} $drops {
                set net [expr {$fanout <= $::hub_fanout ? [output_net $hub] : [hub_net $column_node]}]
                lay_drop $clock hub_${node_name}_at_${column}_drop $net $point $drop_x $list $band_y
            }
        }
    }
}

# Sort the branches from a column point on the band into drops that share a
# run down (or up) a free column, {x {{end_y path branch} ...}} for two or
# more that run within the column gap of each other, and the others
proc split_drops {point branches band_y} {
    set runs {}
    set others {}
    foreach branch $branches {
        set path [band_path $point [dict get $branch point] $band_y]
        if {[llength $path] > 2 && abs([lindex $path 4 1] - $band_y) > $::direct_reach} {
            lappend runs [list [lindex $path 4 0] [lindex $path 4 1] $path $branch]
        } else {
            lappend others $branch
        }
    }
    set columns {}
    set last ""
    foreach run [lsort -real -index 0 $runs] {
        lassign $run x end_y path branch
        if {$last eq "" || $x - $last > $::column_gap} { set column $x }
        dict lappend columns $column [list $end_y $path $branch]
        set last $x
    }
    set drops {}
    dict for {column list} $columns {
        if {[llength $list] < 2} {
            lappend others {*}[lmap run $list {lindex $run 2}]
        } else {
            dict set drops $column $list
        }
    }
    return [list $drops $others]
}

# Lay one run down a column for branches that share it, as far as the end
# nearest the band, and hang the branches there. Without it, each branch
# runs a wire of its own down the channel beside the macros, and the router
# takes the wires that do not fit there around the banks, at three to six
# times their length.
proc lay_drop {clock name net point drop_x runs band_y} {
    set ranked [lsort -real -index 0 [lmap run $runs { list [expr {abs([lindex $run 0] - $band_y)}] {*}$run }]]
    set split [list $drop_x [lindex $ranked 0 1]]
    set path [list $point [list $drop_x $band_y] $split]
    set insts [lay_branch $name $net $path 1]
    set split_net [output_net [lindex $insts end]]
    puts [format "clock_trunk: %-48s to (%7.1f, %6.1f) um, %d branches, %d buffers" $name {*}$split [llength $runs] [llength $insts]]
    set split_node [list $name {*}$split $split_net]
    foreach run $runs {
        lassign $run end_y path branch
        set net [expr {[llength $runs] <= $::hub_fanout ? $split_net : [hub_net $split_node]}]
        set tail [list $split [list [lindex $path 4 0] [lindex $split 1]] {*}[lrange $path 4 end]]
        lay_group $clock $branch $net $split $band_y $tail
    }
}

# Branches to the regions of a list of flops and to the clock gates
proc sink_branches {clock regions gates} {
    set branches {}
    dict for {name points} $regions {
        lappend branches [dict create name tap_${clock}_$name point [centre_of $points] \
            pins [lmap point $points {lindex $point 2}]]
    }
    foreach iterm $gates {
        set gate [$iterm getInst]
        lappend branches [dict create name feed_${clock}_[clean_name [$gate getName]] point [inst_point $gate] pins [list $iterm]]
    }
    return $branches
}

# Nets for the tree builder: the taps, and the gated nets behind the feeds.
# A tap with few sinks drives them itself, which keeps the wires down in
# crowded spots such as the gap between the tables.
proc tree_nets {clock} {
    set nets {}
    foreach group $::trunk_groups {
        if {[dict get $group clock] ne $clock} continue
        set net [output_net [dict get $group last]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
        if {[llength [$net getITerms]] - 1 > $::direct_sinks} { lappend nets $net }
    }
    return $nets
}

proc build_core_trunk {} {
    set block [ord::get_db_block]
    set plan [strip_plan]
    set macros [find_macros]
    lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
    set clock_net [$block findNet core_clk]
    set root_x [lindex [port_point $clock_net] 0]
    set pins [detach_sinks $clock_net]

    # Run the trunk in the rows above the tables
    set tables_top [microns [[[dict get $macros code_table] getBBox] yMax]]
    set trunk_y [expr {($tables_top + $::env(MACRO_HALO) + $core_y1) / 2}]
    set bank_bottom [microns [[[dict get $macros bank0] getBBox] yMin]]
    set bank_top [microns [[[dict get $macros bank0] getBBox] yMax]]

    # Stripes at the middle of each channel, two in the centre zone
    set centre_x0 [lindex [dict get $plan centre0] 0]
    set centre_x1 [lindex [dict get $plan centre1] 1]
    set stripes [dict create \
        centre0 [expr {$centre_x0 + ($centre_x1 - $centre_x0) / 4}] \
        centre1 [expr {$centre_x0 + 3 * ($centre_x1 - $centre_x0) / 4}]]
    foreach zone {west read0 write0 read1 read2 write1 read3 east} {
        lassign [dict get $plan $zone] x0 x1
        dict set stripes $zone [expr {($x0 + $x1) / 2}]
    }

    # Sort the flops by stripe and band, and split the bands into regions
    set bands {}
    foreach iterm [dict get $pins flop] {
        lassign [inst_point [$iterm getInst]] x y
        set ranked [lmap {zone stripe_x} $stripes { list $zone [expr {abs($stripe_x - $x)}] }]
        set band [expr {$y >= $bank_top ? "north" : ($y <= $bank_bottom ? "south" : "middle")}]
        dict lappend bands [lindex [lsort -real -index 1 $ranked] 0 0]_$band [list $x $y $iterm]
    }
    if {![dict size $bands]} { error "clock_trunk: core_clk has no flops" }
    set regions {}
    foreach key [lsort [dict keys $bands]] {
        set index 0
        foreach part [split_region [dict get $bands $key]] {
            dict set regions $key$index $part
            incr index
        }
    }
    set xs [lmap {name points} $regions { lindex [centre_of $points] 0 }]

    # Lay the trunk from the root to both ends, a node at each quarter point.
    # Each side starts with a driver beside the root, so that the root drives
    # no long wire.
    set root [add_buffer trunk_core_root $::trunk_cell $root_x $trunk_y $clock_net]
    set nodes [list [list [$root getName] $root_x $trunk_y [output_net $root]]]
    set quarters [list [expr {$core_x0 + ($core_x1 - $core_x0) / 4}] [expr {$core_x0 + 3 * ($core_x1 - $core_x0) / 4}]]
    foreach side {west east} quarter $quarters end [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] {
        if {abs($end - $root_x) <= $::direct_reach} continue
        set net [output_net [add_buffer trunk_core_${side}0 $::trunk_cell $root_x $trunk_y [output_net $root]]]
        set from $root_x
        set count 0
        foreach anchor [list $quarter $end] {
            if {($anchor - $from) * ($end - $root_x) <= 0 || abs($anchor - $root_x) > abs($end - $root_x)} continue
            set parts [expr {max(1, int(ceil(abs($anchor - $from) / $::trunk_segment - 1e-9)))}]
            for {set i 1} {$i <= $parts} {incr i} {
                set x [expr {$from + ($anchor - $from) * $i / double($parts)}]
                incr count
                set inst [add_buffer trunk_core_$side$count $::trunk_cell $x $trunk_y $net]
                set net [output_net $inst]
                lappend nodes [list [$inst getName] $x $trunk_y $net]
            }
            set from $anchor
        }
    }

    hang_branches core_clk $nodes [sink_branches core $regions [dict get $pins gate]] $trunk_y
}

# Group points {x y iterm} whose x lies within the cluster gap of each other
proc cluster_by_x {points} {
    set clusters {}
    set current {}
    set last ""
    foreach point [lsort -real -index 0 $points] {
        if {$last ne "" && [lindex $point 0] - $last > $::cluster_gap} {
            lappend clusters $current
            set current {}
        }
        lappend current $point
        set last [lindex $point 0]
    }
    if {[llength $current]} { lappend clusters $current }
    return $clusters
}

proc build_control_trunk {} {
    set block [ord::get_db_block]
    set plan [strip_plan]
    lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
    set clock_net [$block findNet ctl_clk]
    lassign [port_point $clock_net] port_x port_y
    set root_x [expr {max($port_x, $core_x0)}]
    set root_y [expr {min(max($port_y, $core_y0), $core_y1)}]
    set pins [detach_sinks $clock_net]

    # Run long branches along the middle of the north band
    set bank_top [microns [[[dict get [find_macros] bank0] getBBox] yMax]]
    set band_y [expr {($bank_top + $::env(MACRO_HALO) + $core_y1) / 2}]

    # Split each cluster of flops into regions
    set regions {}
    set index 0
    set points [lmap iterm [dict get $pins flop] { list {*}[inst_point [$iterm getInst]] $iterm }]
    if {![llength $points]} { error "clock_trunk: ctl_clk has no flops" }
    foreach cluster [cluster_by_x $points] {
        foreach part [split_region $cluster] {
            dict set regions $index $part
            incr index
        }
    }

    # Lay the trunk from the port to above the farthest region
    set root [add_buffer trunk_ctl_root $::trunk_cell $root_x $root_y $clock_net]
    set nodes [list [list [$root getName] $root_x $root_y [output_net $root]]]
    set far [lindex [lsort -real -index 0 [lmap {name points} $regions {
        set centre [centre_of $points]
        list [distance $centre [list $root_x $root_y]] [lindex $centre 0]
    }]] end 1]
    if {abs($far - $root_x) > $::direct_reach} {
        set path [band_path [list $root_x $root_y] [list $far $band_y] $band_y]
        set nodes [concat $nodes [lay_trunk trunk_ctl_spine [output_net $root] $path]]
    }

    hang_branches ctl_clk $nodes [sink_branches ctl $regions [dict get $pins gate]] $band_y
}

# Walk a clock tree from a net through buffers and clock gates. Return the
# sink pins and the nets that drive sinks directly.
proc walk_tree {net} {
    set sinks {}
    set leaves {}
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
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![$master isBlock] && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufinv)_\d+$} [$master getName]]} {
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
    return [list $sinks $leaves]
}

# Hang each macro clock pin on a buffer of its own beside the nearest driver
# of an ungated leaf net, with the same cell and input as that driver. On the
# leaf net itself, the wire to the macro slowed the flops' clock edges there
# to 170 ps at the typical corner, and the macro pin's to 230 ps.
proc hang_macro_pins {} {
    set leaves {}
    foreach group $::trunk_groups {
        if {![string match tap_* [dict get $group name]]} continue
        foreach net [lindex [walk_tree [output_net [dict get $group root]]] 1] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves [dict get $group clock] [list {*}[inst_point [$iterm getInst]] $net]
                }
            }
        }
    }
    # Hang a pin straight on a tap that drives its own sinks, because the
    # pads go in front of the tap and would miss a buffer beside it
    set drivers {}
    set lasts {}
    foreach group $::trunk_groups { dict set lasts [[dict get $group last] getName] 1 }
    foreach entry $::trunk_macro_pins {
        set iterm [dict get $entry iterm]
        set clock [dict get $entry clock]
        if {![dict exists $leaves $clock]} { error "clock_trunk: no leaf net of $clock for [$iterm getName]" }
        set ranked [lmap leaf [dict get $leaves $clock] { list [distance $leaf [dict get $entry point]] [lindex $leaf 2] }]
        lassign [lindex [lsort -real -index 0 $ranked] 0] gap net
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set leaf [$term getInst] }
        }
        if {[dict exists $lasts [$leaf getName]]} {
            dict set drivers [$net getName] $net
        } elseif {![dict exists $drivers [$net getName]]} {
            set buffer [add_buffer macro_[clean_name [$leaf getName]] [[$leaf getMaster] getName] \
                {*}[inst_point $leaf] [[$leaf findITerm A] getNet]]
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
        foreach iterm [lindex [walk_tree [output_net [dict get $group root]]] 0] {
            set time [pin_arrival [sta::find_pin [$iterm getName]] [dict get $group clock] $scene]
            if {$time ne ""} { lappend values $time }
        }
        if {![llength $values]} { error "clock_trunk: no arrival measured under [dict get $group name] at $scene" }
        dict set means [dict get $group name] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The fewest pad cells whose delays add up closest to delay, the slowest
# first
proc choose_pads {delay} {
    set best {}
    set best_error $delay
    set options [list {}]
    for {set length 1} {$length <= $::pad_limit} {incr length} {
        set longer {}
        foreach option $options {
            set first [expr {[llength $option] ? [lindex $option end] : 0}]
            for {set index $first} {$index < [llength $::pad_cells] / 2} {incr index} {
                set candidate [concat $option $index]
                lappend longer $candidate
                set sum 0.0
                foreach i $candidate { set sum [expr {$sum + [lindex $::pad_cells [expr {2 * $i + 1}]]}] }
                if {abs($sum - $delay) < $best_error - 0.005} {
                    set best $candidate
                    set best_error [expr {abs($sum - $delay)}]
                }
            }
        }
        set options $longer
    }
    return [lreverse [lmap i $best { lindex $::pad_cells [expr {2 * $i}] }]]
}

# Pad cells of a group, without the clkbuf_16 that heads its chain
proc pad_masters {group} {
    return [lrange [lmap inst [dict get $group pads] {[$inst getMaster] getName}] 1 end]
}

proc pad_delay {group} {
    return [tcl::mathop::+ 0.0 {*}[lmap master [pad_masters $group] { dict get $::pad_cells $master }]]
}

# Change a group's pad cells by one or two steps, each swapping, adding
# or dropping a cell, for the change that comes closest to what the group
# lacks. Small steps keep the rest of the chain, whose delay depends on its
# order and slews, as it is.
proc pad_steps {masters} {
    set steps {}
    dict for {master delay} $::pad_cells {
        if {[llength $masters] < $::pad_limit} {
            lappend steps [list [concat [list $master] $masters] $delay]
        }
        for {set i 0} {$i < [llength $masters]} {incr i} {
            set old [dict get $::pad_cells [lindex $masters $i]]
            if {$master ne [lindex $masters $i]} {
                lappend steps [list [lreplace $masters $i $i $master] [expr {$delay - $old}]]
            }
        }
    }
    for {set i 0} {$i < [llength $masters]} {incr i} {
        lappend steps [list [lreplace $masters $i $i] [expr {-[dict get $::pad_cells [lindex $masters $i]]}]]
    }
    return $steps
}

proc adjust_pads {masters lack} {
    set best $masters
    set best_error [expr {abs($lack)}]
    foreach first [pad_steps $masters] {
        lassign $first list effect
        set candidates [list $first]
        foreach second [pad_steps $list] {
            lappend candidates [list [lindex $second 0] [expr {$effect + [lindex $second 1]}]]
        }
        foreach candidate $candidates {
            lassign $candidate list change
            if {abs($lack - $change) < $best_error - 0.005} {
                set best $list
                set best_error [expr {abs($lack - $change)}]
            }
        }
    }
    return [lsort -command [list compare_pads] $best]
}

proc compare_pads {a b} {
    return [expr {[dict get $::pad_cells $a] < [dict get $::pad_cells $b] ? 1 : -1}]
}

# Replace the nominal delay of each kind of pad cell in use by its mean
# measured delay at the slow corner
proc calibrate_pads {} {
    set samples {}
    foreach group $::trunk_groups {
        foreach inst [lrange [dict get $group pads] 1 end] {
            set input [pin_arrival [sta::find_pin [[$inst findITerm A] getName]] [dict get $group clock] slow]
            set output [pin_arrival [sta::find_pin [[$inst findITerm X] getName]] [dict get $group clock] slow]
            if {$input ne "" && $output ne ""} { dict lappend samples [[$inst getMaster] getName] [expr {$output - $input}] }
        }
    }
    dict for {master delays} $samples {
        dict set ::pad_cells $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

# Replace the pad cells in front of a group's last buffer, and return the
# group. They go beside it, in the region that it serves, since the rows
# around the trunk nodes fill up with the hubs and branch buffers. Where the
# last buffer stands between macros, they go in front of the first buffer,
# and beside its driver if that one stands there too. A clkbuf_16 heads the
# chain, because a small gate at the end of a long branch drew up to 66
# antenna diodes at global route.
proc set_pads {group masters} {
    if {[llength $masters]} { set masters [concat [list $::trunk_cell] $masters] }
    set last [dict get $group last]
    if {[crosses_macro {*}[inst_point $last] {*}[inst_point $last]]} { set last [dict get $group root] }
    set input [$last findITerm A]
    set pads [dict get $group pads]
    if {[llength $pads]} {
        set parent [[[lindex $pads 0] findITerm A] getNet]
        $input disconnect
        $input connect $parent
        foreach inst $pads {
            set net [output_net $inst]
            set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set net [$input getNet]
    set point [inst_point $last]
    if {[crosses_macro {*}$point {*}$point]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set point [inst_point [$iterm getInst]] }
        }
    }
    lassign $point x y
    set pads {}
    foreach master $masters {
        set inst [add_buffer pad_[dict get $group name]_[expr {[llength $pads] + 1}] $master $x $y $net]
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

# Plan the pads of the groups of each clock for the latest one without its
# pads, plus the pad floor, at the slow corner. The floor gives every group a
# pad cell or two, so that the later passes can trim it in steps of 50 ps. A
# fresh plan, or a group that lacks more than the rework limit, gets a new
# chain, and the others change a cell or two. Return the worst offset and
# the new chains by group name.
proc plan_pads {label fresh} {
    set now [group_arrivals slow]
    calibrate_pads
    set targets {}
    foreach group $::trunk_groups {
        set clock [dict get $group clock]
        set bare [expr {[dict get $now [dict get $group name]] - [pad_delay $group]}]
        if {![dict exists $targets $clock] || $bare + $::pad_floor > [dict get $targets $clock time]} {
            dict set targets $clock [dict create time [expr {$bare + $::pad_floor}] name [dict get $group name]]
        }
    }
    set worst 0.0
    set worst_name ""
    set changes {}
    foreach group $::trunk_groups {
        set name [dict get $group name]
        set lack [expr {[dict get $targets [dict get $group clock] time] - [dict get $now $name]}]
        if {abs($lack) > $worst} {
            set worst [expr {abs($lack)}]
            set worst_name $name
        }
        if {[info exists ::trunk_verbose]} {
            puts [format "clock_trunk: %s %-48s %.3f ns, lacks %+.3f, pads %.3f: %s" $label $name \
                [dict get $now $name] $lack [pad_delay $group] \
                [lmap master [pad_masters $group] { regsub {sky130_fd_sc_hd__} $master "" }]]
        }
        if {abs($lack) <= $::balance_tolerance} continue
        if {$fresh || abs($lack) > $::pad_rework} {
            set masters [choose_pads [expr {[pad_delay $group] + $lack}]]
        } else {
            set masters [adjust_pads [pad_masters $group] $lack]
        }
        if {$masters ne [pad_masters $group]} { dict set changes $name $masters }
    }
    puts [format "clock_trunk: %s, %s sets the target of %.3f ns, %s is %.3f ns off, %d groups to pad again" \
        $label [dict get $targets core_clk name] [dict get $targets core_clk time] $worst_name $worst [dict size $changes]]
    return [list $worst $changes]
}

proc apply_pads {changes} {
    set groups {}
    foreach group $::trunk_groups {
        if {[dict exists $changes [dict get $group name]]} {
            set group [set_pads $group [dict get $changes [dict get $group name]]]
        }
        lappend groups $group
    }
    set ::trunk_groups $groups
}

# Balance the groups on legal places
proc balance_groups {} {
    for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
        detailed_placement
        estimate_parasitics -placement
        lassign [plan_pads "balance pass $pass" [expr {$pass == 1}]] worst changes
        if {$worst <= $::balance_tolerance || ![dict size $changes] || $pass == $::balance_passes} break
        apply_pads $changes
    }
}

# Balance the groups again on the global routes, since the routed branches
# can be far heavier than estimated. The pads are changed inside an
# incremental route, which routes only the nets that changed or moved.
proc rebalance_groups {congestion} {
    load_groups
    set_propagated_clock [all_clocks]
    for {set pass 1} {$pass <= $::reroute_passes} {incr pass} {
        estimate_parasitics -global_routing
        lassign [plan_pads "reroute pass $pass" 0] worst changes
        if {$worst <= $::balance_tolerance || ![dict size $changes] || $pass == $::reroute_passes} break
        global_route -start_incremental
        apply_pads $changes
        detailed_placement
        global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    }

    # Estimate on placement once before the routes again. The estimate on the
    # routes alone leaves the nets that the pads changed marked as stale, and
    # the next repair stops on them (EST-0104).
    estimate_parasitics -placement
    check_balance global_routing
}

# Keep the groups in the database for the balancing on global routes. Their
# pads are found again by name.
proc save_groups {} {
    set block [ord::get_db_block]
    set value [lmap group $::trunk_groups {
        list [dict get $group name] [dict get $group clock] [[dict get $group root] getName] [[dict get $group last] getName]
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
        lassign $entry name clock root_name last_name
        set root [$block findInst $root_name]
        set last [$block findInst $last_name]
        if {$root eq "NULL" || $last eq "NULL"} { error "clock_trunk: group $name has lost its buffers" }
        set pads {}
        for {set index 1} {[set inst [$block findInst pad_${name}_$index]] ne "NULL"} {incr index} {
            lappend pads $inst
        }
        lappend ::trunk_groups [dict create name $name clock $clock root $root last $last pads $pads]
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
        puts [format "clock_trunk: %-48s slow %.3f ns, fast %.3f ns, %d pad cells" $name \
            [dict get $arrivals slow $name] [dict get $arrivals fast $name] [llength [dict get $group pads]]]
    }
    set failed {}
    foreach clock {core_clk ctl_clk} {
        foreach scene {slow fast} {
            set means {}
            foreach group $::trunk_groups {
                if {[dict get $group clock] eq $clock} { lappend means [dict get $arrivals $scene [dict get $group name]] }
            }
            set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
            puts [format "clock_trunk: %s group means spread %.3f ns at %s" $clock $spread $scene]
            if {$spread > $::balance_limit} { lappend failed "$clock at $scene ([format %.3f $spread] ns)" }
        }
    }
    if {[llength $failed]} {
        error "clock_trunk: group means spread above $::balance_limit ns: [join $failed {, }]"
    }
}

# Every register clock pin must sit under a trunk
proc check_trunk_sinks {} {
    set reached {}
    foreach group $::trunk_groups {
        foreach iterm [lindex [walk_tree [output_net [dict get $group root]]] 0] {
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

proc report_trunk {} {
    foreach inst $::trunk_cells {
        if {[string match pad_* [$inst getName]]} continue
        puts [format "clock_trunk: %-52s (%7.1f, %6.1f)" [$inst getName] {*}[inst_point $inst]]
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

    # Build the local trees
    # They get no non-default rule, because repair after the tree stops on
    # one (ODB-0445, GRT-0183 on sky130hd).
    set nets [concat [tree_nets core_clk] [tree_nets ctl_clk]]
    puts "clock_trunk: building local trees on [llength $nets] nets"
    set_dont_use $::banned_cells
    clock_tree_synthesis \
        -clk_nets [join [lmap net $nets {$net getName}] " "] \
        -buf_list $::tree_cells \
        -root_buf $::trunk_cell \
        -sink_clustering_enable \
        -repair_clock_nets \
        -apply_ndr none
    unset_dont_use $::banned_cells

    # Hang the macros on the trees and check that every sink is under them
    hang_macro_pins
    check_trunk_sinks

    # Balance the groups
    set_propagated_clock [all_clocks]
    balance_groups
    check_balance
    save_groups
    report_trunk
}
