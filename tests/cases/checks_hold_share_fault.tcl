# Hold-share fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Add delay buffers, named as the hold repair names them, until they make
# up 9% of the standard-cell area
set cell_area 0
set buffer_area 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        set buffer_area [expr {$buffer_area + $area}]
    }
}
set area [expr {[$master getWidth] * [$master getHeight]}]
set count [expr {int(ceil((0.09 * $cell_area - $buffer_area) / (0.91 * $area)))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "fault: added $count unconnected hold buffers"

write_db $env(FAULT_DB)
