# Utilization as sign-off counts it

source $::env(FLOW_ROOT)/scripts/check_session.tcl

# The specification sets a starting utilization at the first placement and
# no final limit, so a target is judged only when CHECK_UTILIZATION_TARGET
# (percent) is given, within CHECK_UTILIZATION_BAND points.
set macros_expected 10

proc box_figures {name box} {
    set width [microns [$box dx]]
    set height [microns [$box dy]]
    puts [format "utilization: %s width %.2f um, height %.2f um, area %.0f um2" $name $width $height [expr {$width * $height}]]
    return [expr {$width * $height}]
}

if {[catch {
    open_check_database
    set block [ord::get_db_block]

    # Measure the die and the core
    box_figures die [$block getDieArea]
    set core_area [box_figures core [$block getCoreArea]]
    if {$core_area <= 0} { error "the core has no area (no rows)" }

    # Sort the instances into cells, taps, macros, fill and decap
    set cells 0
    set cell_area 0.0
    set taps 0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    set left_out 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [area_um2 $master]
        if {![$inst isPlaced]} { incr unplaced }
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER" || [string match *fill* $name] || [string match *decap* $name]} {
            incr left_out
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$cells == 0} { error "the database holds no standard cells" }
    if {$macros != $macros_expected} { error "$macros macros found, $macros_expected expected" }

    # Print the figures under sign-off's names
    puts [format "utilization: placed_cells %d, cell_area_um2 %.0f (no fill, decap or tap)" $cells $cell_area]
    puts [format "utilization: taps %d, %.0f um2; macro_area_um2 %.0f (%d macros)" $taps $tap_area $macro_area $macros]
    puts "utilization: $left_out fill and decap cells left out"
    if {$unplaced} { puts "utilization: note that $unplaced instances are not placed yet, and their area counts" }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "utilization: utilisation_pct %.2f (cells, taps and macros over the core)" $utilization]
} message]} {
    puts "utilization: FAIL can't compute the utilization: $message"
    exit 1
}

# Judge a target only where one is given
if {[info exists ::env(CHECK_UTILIZATION_TARGET)]} {
    set target $::env(CHECK_UTILIZATION_TARGET)
    set band [expr {[info exists ::env(CHECK_UTILIZATION_BAND)] ? $::env(CHECK_UTILIZATION_BAND) : 1.5}]
    set ok [expr {abs($utilization - $target) <= $band}]
    puts [format "utilization: %s %.2f%% against a target of %s%% +- %s" [expr {$ok ? "PASS" : "FAIL"}] $utilization $target $band]
    if {!$ok} { exit 1 }
} else {
    puts [format "utilization: PASS %.2f%% computed; no limit is set after the first placement" $utilization]
}
