# Supply grid
#
# Builds the whole supply grid on the open database: met1 rails, met4
# straps, met5 straps (the block's supply pins) and the macros' vias. The
# pdn stage (flow/pdn.tcl) sources it, and so does scripts/grid_swap.tcl,
# which lays the grid again on a finished database whose own grid it has
# removed. Reads the settings RAIL_WIDTH, STRAP_WIDTH_MET4,
# STRAP_PITCH_MET4, STRAP_WIDTH_MET5, STRAP_PITCH_MET5 and MACRO_HALO.

set block [ord::get_db_block]
set macros [find_macros]
lassign [dict get [strip_plan] core] core_x0 core_y0 core_x1 core_y1

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the met4 ring bars of the rotated banks
# They run east-west along the banks' short edges once rotated. A master x
# of the bar maps to y = origin + x under R90 and origin + width - x under
# R270. Every bank stands at the same height, so all eight share four bars.
set bars {}
for {set slice 0} {$slice < 8} {incr slice} {
    set inst [dict get $macros bank$slice]
    set master [$inst getMaster]
    set origin [microns [lindex [$inst getLocation] 1]]
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set net [expr {[$term getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box getDX] > [$box getDY]} continue
                set x0 [microns [$box xMin]]
                set x1 [microns [$box xMax]]
                switch [$inst getOrient] {
                    R90 { set range [list [expr {$origin + $x0}] [expr {$origin + $x1}]] }
                    R270 {
                        set width [microns [$master getWidth]]
                        set range [list [expr {$origin + $width - $x1}] [expr {$origin + $width - $x0}]]
                    }
                    default { error "pdn: bank $slice is not rotated" }
                }
                dict set bars [lmap y $range {format %.3f $y}] $net
            }
        }
    }
}
if {[dict size $bars] != 4} { error "pdn: expected four bar heights, found [dict keys $bars]" }
puts "pdn: bank bars at [dict keys $bars]"

# Core grid: met1 rails, met4 straps, met5 straps and pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $env(STRAP_WIDTH_MET4) -spacing 1.8 \
    -pitch $env(STRAP_PITCH_MET4) -offset [expr {$env(STRAP_PITCH_MET4) / 2}]

# Lay one met5 pair over each pair of bars
# The lower pair has VSS below VDD, the upper pair VDD below VSS. Each
# strap's inner edge stays 0.8 um from its bar's centre line, where the
# 1.6 um straps of release 1.1 had it, and the strap widens away from the
# other strap of its pair: the gap keeps its width and every via stays on
# the bar. One stripe command a pair, since pdngen keeps only one of
# several single straps with equal pitch on a layer. Every met5 strap runs
# to the die's west and east edges, where the chip feeds it.
set width $env(STRAP_WIDTH_MET5)
set inner 0.8
set heights [lsort -real -index 0 [lmap {range net} $bars {list [expr {([lindex $range 0] + [lindex $range 1]) / 2}] $net}]]
foreach {lower upper} $heights {
    lassign $lower lower_y lower_net
    lassign $upper upper_y upper_net
    if {$lower_net eq $upper_net} { error "pdn: bars at $lower_y and $upper_y are both on $lower_net" }
    set gap [expr {($upper_y - $inner) - ($lower_y + $inner)}]
    add_pdn_stripe -grid core -layer met5 -width $width -spacing $gap \
        -offset [expr {$lower_y + $inner - $width / 2 - $core_y0}] -pitch [expr {$core_y1 - $core_y0}] -number_of_straps 1 \
        -starts_with [expr {$lower_net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
}

# Space the regular met5 pairs evenly between the lower and upper bars
# Their pitch divides the distance between the bars. The gap of each
# regular pair (1.8 um) keeps the place that it had in release 1.1, 0.8 um
# below the midpoint between two bar heights, so its straps too widen
# away from each other.
set heights [lmap height $heights {lindex $height 0}]
set span [expr {[lindex $heights end] - [lindex $heights 0]}]
set pitch [expr {$span / round($span / $env(STRAP_PITCH_MET5))}]
set gap_centre [expr {[lindex $heights 0] + $pitch / 2 - 0.8 - $core_y0}]
set first [expr {$gap_centre - 0.9 - $width / 2}]
set offset [expr {$first - floor($first / $pitch) * $pitch}]
puts [format "pdn: regular met5 pairs at a pitch of %.3f um, %.3f um wide, the first centred at %.3f um" $pitch $width [expr {$core_y0 + $offset}]]
add_pdn_stripe -grid core -layer met5 -width $width -spacing 1.8 -pitch $pitch -offset $offset -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids: every macro's met4 ring to the met5 straps above it
define_pdn_grid -name banks -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -voltage_domains CORE -halo [lrepeat 4 $env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}
define_pdn_grid -name tables -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
    -voltage_domains CORE -halo [lrepeat 4 $env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid tables -layers {met4 met5}

pdngen

# Fail on any supply pin that the grid missed
foreach net {VDD VSS} {
    check_power_grid -net $net
}
