# Legalization

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 3_2_global
set block [ord::get_db_block]
set plan [strip_plan]

# Count each slice's cells in the column of its bank pair
# The column runs from the middle of the write channel west of the pair to
# the middle of the one east of it. It holds the shared read channel, where
# the lanes' loops close, and the bands and write channels that carry write
# data round to port 0. The cells were seeded there before global placement.
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [pair_column $plan $pair] x0 x1
    set members 0
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp {^g_slice\\?\[(\d+)\\?\]\.u_(lane|bank)/} [$inst getName] -> slice]} continue
        if {$slice / 2 != $pair} continue
        incr members
        set x [microns [lindex [$inst getLocation] 0]]
        if {$x >= $x0 && $x <= $x1} { incr inside }
    }
    if {$members == 0} { error "legalize: pair $pair has no cells" }
    puts [format "legalize: slices %d and %d, %d of %d cells (%.0f%%) in their column x %.2f to %.2f" \
        [expr {2 * $pair}] [expr {2 * $pair + 1}] $inside $members [expr {100.0 * $inside / $members}] $x0 $x1]
}

# Legalize
# conb_1 beside some cells breaks npc.2, so it gets a site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 3_3_legal
