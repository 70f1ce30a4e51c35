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

save_stage 3_1_blockages
