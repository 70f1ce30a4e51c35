# Supply grid swap on a finished database
#
# Removes the supply grid and pins of a finished database and lays the
# grid of flow/pdn_grid.tcl again, for judging a grid change on a layout
# that is already routed. Signals stay on met1 to met4 and the grid's met1
# and met4 shapes do not change, so only met5 and its vias differ.
#
# Settings: GRID_SWAP_SOURCE (database), GRID_SWAP_DIR (output folder),
# and the grid settings of the pdn stage.

source $env(FLOW_ROOT)/flow/common.tcl
read_db $env(GRID_SWAP_SOURCE)
set block [ord::get_db_block]

# Count the old grid's shapes
proc grid_shapes {block} {
    set counts {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set key "$name via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                } else {
                    set key "$name [[$box getTechLayer] getName]"
                }
                dict incr counts $key
            }
        }
    }
    return $counts
}
set before [grid_shapes $block]

# Remove the grid and the supply pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Lay the grid again
source $env(FLOW_ROOT)/flow/pdn_grid.tcl
set after [grid_shapes $block]
foreach key [lsort [dict keys [dict merge $before $after]]] {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
    puts [format "grid swap: %-22s %7d shapes before, %7d after" $key $old $new]
}

file mkdir $env(GRID_SWAP_DIR)
write_db $env(GRID_SWAP_DIR)/6_final.odb
write_def $env(GRID_SWAP_DIR)/6_final.def
puts "grid swap: wrote $env(GRID_SWAP_DIR)/6_final.odb and 6_final.def"
