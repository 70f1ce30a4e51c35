# Channel blockages

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_6_pdn
set plan [strip_plan]
set macros [find_macros]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Keep logic out of narrow gaps
# Cells in a gap between macros, or between a macro and the core's edge,
# crowd the routes that pass through it.
set boxes [lmap inst [dict values $macros] {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
lappend boxes [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]
lappend boxes [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0]
set narrow $env(NARROW_GAP)
set gaps 0
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        # Gap to the east of the first box
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $narrow && min($ay1, $by1) > max($ay0, $by0)} {
            create_blockage -soft -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            incr gaps
        }
        # Gap to the north of the first box
        if {$by0 >= $ay1 && $by0 - $ay1 < $narrow && min($ax1, $bx1) > max($ax0, $bx0)} {
            create_blockage -soft -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            incr gaps
        }
    }
}
puts "blockages: $gaps narrow gaps blocked"

# Keep every cell out of the gap between the tables
# The soft blockage there keeps the global placer out only at first, and
# flops that talk to both tables still landed in the gap (two at x = 2,909
# and 2,913 um, y = 831 and 989 um). The clock tree then put a buffer of the
# tables' group in the gap, its north sinks were routed down and back up,
# and the group arrived 0.624 ns from the other groups' mean at ss on the
# global routes (run clean_r1, commit 4c8e9f6), above the trunk's 0.45 ns
# check. A hard blockage between the tables' halos, from the halo below
# them up to their top edge, leaves the gap to the routes.
set west [[dict get $macros code_table] getBBox]
set east [[dict get $macros vector_store] getBBox]
set halo $env(MACRO_HALO)
set gap_x0 [expr {[microns [$west xMax]] + $halo}]
set gap_x1 [expr {[microns [$east xMin]] - $halo}]
set gap_y0 [expr {max([microns [$west yMin]], [microns [$east yMin]]) - $halo}]
set gap_y1 [expr {min([microns [$west yMax]], [microns [$east yMax]])}]
if {$gap_x1 <= $gap_x0 || $gap_y1 <= $gap_y0} {
    error "blockages: no gap between the tables ($gap_x0 to $gap_x1 um)"
}
create_blockage -region [list $gap_x0 $gap_y0 $gap_x1 $gap_y1]
puts [format "blockages: tables' gap blocked from (%.2f, %.2f) to (%.2f, %.2f) um" $gap_x0 $gap_y0 $gap_x1 $gap_y1]

save_stage 3_1_blockages
