# Hold-buffer share

source $::env(FLOW_ROOT)/scripts/check_session.tcl

# Hold buffers must stay under this share of the standard-cell area (percent).
set limit 8.0

# The repair names each hold buffer hold<N> at the end of its hierarchical
# name. The other repairs may also place delay cells, as buffers on long
# wires (wire<N>), and the clock trunks balance their groups with them
# (pad_<group>_<N>), so a delay cell that carries none of these names
# means that the pattern has gone out of date.
set name_pattern {^hold[0-9]+$}
set delay_pattern {^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)}
set other_pattern {^(wire|load_slew|max_cap|max_length|split|rebuffer|clone|delaybuf|pad)[0-9_]}

if {[catch {
    set tree [open_check_timing]
    report_slack

    # Sort the standard cells as the flow's stage report does
    set cells 0
    set cell_area 0.0
    set buffers {}
    set buffer_area 0.0
    set strays {}
    set unnamed {}
    set others 0
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [area_um2 $master]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set leaf [lindex [split [$inst getName] /] end]
        set named [regexp $name_pattern $leaf]
        set delay [regexp $delay_pattern [$master getName]]
        if {!$named && !$delay} continue

        # Keep only buffers, by their Liberty function
        set library_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$library_cell eq "" || ![$library_cell is_buffer]} {
            lappend strays "[$inst getName] ([$master getName])"
            continue
        }
        if {!$named && [regexp $other_pattern $leaf]} {
            incr others
            continue
        }
        if {!$named} {
            lappend unnamed "[$inst getName] ([$master getName])"
            continue
        }
        lappend buffers $inst
        set buffer_area [expr {$buffer_area + $area}]
        dict incr masters [$master getName]
    }
    if {$cells == 0} { error "the database holds no standard cells" }

    # Print the counts and the masters in use
    set share [expr {100.0 * $buffer_area / $cell_area}]
    puts [format "hold_share: %d standard cells, %.0f um2 (no macros, taps or fill)" $cells $cell_area]
    puts [format "hold_share: %d hold buffers, %.0f um2" [llength $buffers] $buffer_area]
    dict for {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        puts "hold_share:   $count $name"
    }
    puts "hold_share: $others delay cells that other repairs placed are not counted"

    # Refuse a count that the name pattern may have missed
    if {[info exists ::env(CHECK_HOLD_EXPECTED)]} {
        set expected $::env(CHECK_HOLD_EXPECTED)
    } else {
        set expected $tree
    }
    if {[llength $strays]} {
        error "[llength $strays] cells match the hold-buffer name or a delay master but are no buffers: [lrange $strays 0 4]"
    }
    if {[llength $unnamed]} {
        error "[llength $unnamed] delay buffers match neither $name_pattern nor another repair's names: [lrange $unnamed 0 4]"
    }
    if {$expected && ![llength $buffers]} {
        error "no hold buffers found after the tree, where hold repair inserts them; set CHECK_HOLD_EXPECTED=0 if none are due"
    }
} message]} {
    puts "hold_share: FAIL can't compute the share: $message"
    exit 1
}

# Judge the share
set ok [expr {$share < $limit}]
puts [format "hold_share: %s hold buffers are %.2f%% of the standard-cell area, limit under %.1f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $limit]
if {!$ok} { exit 1 }
