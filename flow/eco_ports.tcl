# Kit update ECO: a buffer between each input port and its logic
# The frozen flow's hold repair put a dlygate4sd3_1 straight behind three
# register-port inputs (reg_wdata[2], [5] and [11]), where it was also the
# port's only buffer. The placement stage removes every banned delay cell
# and leaves hold repair to add allowed buffers where they are still
# needed; behind these three ports none was, so the ports met their flops
# directly, which sign-off fails (port_buffers, release run rel1). This
# stage puts a buffer in front of the logic loads of every input port that
# has any, on the routed database, with every other cell locked and only
# the changed nets rerouted, and then times the result on both corners'
# extractions of the updated rules.

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::eco_route_library 1
source $env(FLOW_ROOT)/flow/eco_route.tcl
set ::clock_tree_built 1
set reports $env(STAGE_DIR)/reports
file mkdir $reports

open_stage 5_3_kit_eco
source $env(KIT_DIR)/setRC.tcl
route_settings
set block [ord::get_db_block]
set start [clock seconds]
set buffer $env(KIT_ECO_PORT_BUFFER)

# Cells that may stand between a port and its logic
proc port_cell {inst} {
    return [regexp {^sky130_fd_sc_hd__((clk)?buf_\d+|diode_\d+)$} [[$inst getMaster] getName]]
}

global_route -start_incremental
set changed [dict create]
set nets [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach term [$net getITerms] {
        if {![port_cell [$term getInst]]} { lappend loads $term }
    }
    if {![llength $loads]} continue
    set xs [lmap term $loads {lindex [$term getAvgXY] 1}]
    set ys [lmap term $loads {lindex [$term getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [eco_buffer_loads $net $loads $x $y $buffer [list $x $y] [list $x $y] 1]
    dict set changed [$inst getName] $inst
    dict set nets [$net getName] $net
    set output [[$inst findITerm X] getNet]
    dict set nets [$output getName] $output
    puts "eco_ports: [$bterm getName] met [llength $loads] logic pins; [$inst getName] ($buffer) now drives them"
}
puts "eco_ports: [dict size $changed] input ports buffered"

if {[dict size $changed]} {
    legalize_changed $changed
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_ports_congestion.rpt
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set markers [route_nets ports]
    set antennas [antenna_rounds ports]
} else {
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_ports_congestion.rpt
    set markers 0
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
save_stage 5_4_kit_ports

# Time on the updated rules, maximum at slow and minimum at fast, each
# extraction in a session of its own
foreach {corner rc} {slow max fast min} {
    exec env EXTRACT_DB=$env(STAGE_DIR)/5_4_kit_ports.odb \
        EXTRACT_RULES=$env(KIT_DIR)/rules/rules.openrcx.sky130A.$rc.calibre \
        EXTRACT_SPEF=$env(STAGE_DIR)/5_4_kit_ports_$corner.spef \
        openroad -no_init -exit $env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $env(STAGE_DIR)/5_4_kit_ports_$corner.spef
}
read_constraints
report_stage kit_ports
set misses [electrical_misses $reports/eco_ports_electrical.rpt]
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "eco_ports: %d slew, capacitance or fanout misses, setup %.3f ns at slow, hold %.3f ns at fast, %d markers, %d antenna violations" \
    $misses $setup $hold $markers $antennas]
if {$misses > 0 || $setup < 0.0 || $hold < 0.0 || $markers > 0 || $antennas > 0} {
    error "eco_ports: the buffered database misses its targets"
}
puts "eco_ports: done in [elapsed]"
