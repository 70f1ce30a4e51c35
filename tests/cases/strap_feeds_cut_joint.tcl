# Strap feed fault: a met5 piece cut off
#
# Removes every via4 under the met5 pieces of VDD that do not reach the
# die edges, so that no piece is joined to a fed strap.

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
set net [$block findNet VDD]
set pieces {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} continue
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $pieces] == 0} { error "strap feeds fault: VDD has no met5 piece to cut off" }
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] ne "met5"} continue
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "strap feeds fault: removed $removed via4 arrays under [llength $pieces] VDD pieces"
write_db $env(FAULT_DB)
