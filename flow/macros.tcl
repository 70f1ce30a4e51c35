# Macro placement

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_1_floorplan
set macros [find_macros]
set plan [strip_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Centre the banks vertically
# Their pin centres lie 0.19 um above a multiple of 0.68 um in the macro.
# Rotated, they then meet the met3 tracks (0.34 + k * 0.68) when the bank's
# lower edge lies 0.15 um above a multiple of 0.68 um.
set bank_height [dict get $plan bank_height]
set bank_y [expr {$core_y0 + ($core_y1 - $core_y0 - $bank_height) / 2}]
set bank_y [expr {floor(($bank_y - 0.15) / 0.68) * 0.68 + 0.15}]

# Lay the bank tops just above a row of global-routing cells
# The global router's cells are 15 met2 pitches square (6.9 um) from the
# die's origin, and it takes every routing cell that a macro enters as
# closed to vertical wires. With the bank tops 4.69 um into a cell (run
# corner_repair), the driver nets of the top pins found no way up: 6
# cells overflowed and 64 top-pin nets had guides 50 to 1,400 um longer
# than their pins' span, two of which broke the slew limit at ss after
# detailed routing. Global routes of the same placement with the banks
# moved down: 1.36 to 2.72 um, no overflow, but 19 to 22 top-pin nets
# still detoured by up to 460 um; 3.4 and 4.08 um (tops 1.29 and 0.61 um
# into their cell), no overflow and no detour over 76 um on either face.
# The bank height is 99 cells, so the bottom edges lie as far into their
# cells, and the bottom pins' nets did not detour in the same trials.
# Step down the met3 pitch until the top lies 0.5 to 1.5 um into its cell.
set gcell [expr {15 * [microns [[[ord::get_db_tech] findLayer met2] getPitch]]}]
set steps 0
while {1} {
    set phase [expr {fmod($bank_y + $bank_height, $gcell)}]
    if {$phase >= 0.5 && $phase <= 1.5} break
    if {[incr steps] > int($gcell / 0.68) + 1} { error "macros: no bank position puts the tops 0.5 to 1.5 um into a routing cell of $gcell um" }
    set bank_y [expr {$bank_y - 0.68}]
}
puts [format "macros: bank tops %.3f um into a routing cell of %.2f um, %d met3 pitches down" $phase $gcell $steps]

# Mirror the banks in pairs
# R90 puts port 0 (write) on the east face and port 1 (read) on the west
# face, R270 the reverse. Even banks read towards the east, odd banks towards
# the west, so each pair shares the read channel between them.
for {set slice 0} {$slice < 8} {incr slice} {
    set orientation [expr {$slice % 2 ? "R90" : "R270"}]
    set x [lindex [dict get $plan bank$slice] 0]
    set inst [dict get $macros bank$slice]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $bank_y]
    puts [format "macros: bank %d at (%.3f, %.3f) %s" $slice $x $bank_y $orientation]
}

# Place the tables in the centre zone near the north edge
# Mirrored about x, port 1 (lookups) faces south towards the logic and port 0
# (writes) faces the north pins.
set table_y [expr {$core_y1 - $env(TABLE_NORTH_GAP) - [dict get $plan table_height]}]
set table_y [expr {floor($table_y / 0.68) * 0.68}]
set table_x [lindex [dict get $plan tables] 0]
foreach name {code_table vector_store} {
    set inst [dict get $macros $name]
    $inst setOrient MX
    $inst setLocation [dbu $table_x] [dbu $table_y]
    puts [format "macros: %s at (%.3f, %.3f) MX" $name $table_x $table_y]
    set table_x [expr {$table_x + [dict get $plan table_width] + $env(TABLE_SPACING)}]
}

# Fix the macros and keep cells off their edges
# The keep-out is a ring of four blockages, not one box over the macro, since
# the global placer adds up blockage and macro areas without their overlap.
# The placement point of a rotated macro is the lower left corner of its
# rotated outline, as in DEF.
set halo $env(MACRO_HALO)
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0]
    create_blockage -region [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    create_blockage -region [list [expr {$x0 - $halo}] $y0 $x0 $y1]
    create_blockage -region [list $x1 $y0 [expr {$x1 + $halo}] $y1]
}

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
set gap_x0 [expr {[microns [$west xMax]] + $halo}]
set gap_x1 [expr {[microns [$east xMin]] - $halo}]
set gap_y0 [expr {max([microns [$west yMin]], [microns [$east yMin]]) - $halo}]
set gap_y1 [expr {min([microns [$west yMax]], [microns [$east yMax]])}]
if {$gap_x1 <= $gap_x0 || $gap_y1 <= $gap_y0} {
    error "macros: no gap between the tables ($gap_x0 to $gap_x1 um)"
}
create_blockage -region [list $gap_x0 $gap_y0 $gap_x1 $gap_y1]

# The tap placer ignores blockages, and taps in the blocked gap failed the
# legalizer's row check (76 taps): cut every row that reaches into the gap
# at its edges, on the site grid.
set block [ord::get_db_block]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $gap_y0] || [$box yMin] >= [dbu $gap_y1]} continue
    if {[$box xMax] <= [dbu $gap_x0] || [$box xMin] >= [dbu $gap_x1]} continue
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set sites [$row getSiteCount]
    set west_sites [expr {max(0, ([dbu $gap_x0] - $row_x) / $width)}]
    set east_first [expr {min($sites, -((-([dbu $gap_x1] - $row_x)) / $width))}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $west_sites $spacing
    }
    if {$east_first < $sites} {
        odb::dbRow_create $block ${name}_e $site [expr {$row_x + $east_first * $width}] $row_y \
            $orient $direction [expr {$sites - $east_first}] $spacing
    }
    incr cut
}
if {!$cut} { error "macros: no row reaches into the tables' gap" }
puts [format "macros: tables' gap blocked from (%.2f, %.2f) to (%.2f, %.2f) um, %d rows cut" \
    $gap_x0 $gap_y0 $gap_x1 $gap_y1 $cut]

save_stage 2_2_macros
