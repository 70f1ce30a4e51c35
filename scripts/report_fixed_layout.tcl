# Fixed layout

source $::env(FLOW_ROOT)/scripts/check_session.tcl

# Write the outline, pins, macros and supply wiring, one line each, sorted
if {[catch {
    open_check_database
    set block [ord::get_db_block]
    set lines {}
    lappend lines "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
    lappend lines "core [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend lines "pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        incr macros
    }
    set shapes 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box getTechVia] ne "NULL"} {
                    set layer via:[[$box getTechVia] getName]
                } elseif {[$box isVia]} {
                    set layer via:[[$box getBlockVia] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend lines "supply [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                incr shapes
            }
        }
    }
    if {!$macros || !$shapes} { error "found $macros macros and $shapes supply shapes" }
    set handle [open [check_setting CHECK_OUT] w]
    puts $handle [join [lsort $lines] \n]
    close $handle
    puts "fixed_layout: wrote $macros macros, $shapes supply shapes and the pins to $::env(CHECK_OUT)"
} message]} {
    puts "fixed_layout: FAIL can't list the layout: $message"
    exit 1
}
