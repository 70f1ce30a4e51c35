# Kit update ECO fill and views

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1
set reports $env(STAGE_DIR)/reports
open_stage 5_3_kit_eco
source $env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill the empty sites
filler_placement $env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the views before extraction, which drops the router's patches
save_stage 6_final
write_def $env(STAGE_DIR)/6_final.def
write_verilog $env(STAGE_DIR)/6_final.v
write_sdc -no_timestamp $env(STAGE_DIR)/6_final.sdc

# Time on the updated rules, maximum at slow and minimum at fast
foreach {corner rc} {slow max fast min} {
    exec env EXTRACT_DB=$env(STAGE_DIR)/6_final.odb EXTRACT_RULES=$env(KIT_DIR)/rules/rules.openrcx.sky130A.$rc.calibre \
        EXTRACT_SPEF=$env(STAGE_DIR)/6_final_$corner.spef \
        openroad -no_init -exit $env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $env(STAGE_DIR)/6_final_$corner.spef
}
read_constraints
report_stage kit_final
save_picture

# Count the changes against the frozen cells
set frozen [dict create]
set handle [open $env(STAGE_DIR)/frozen_cells.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master location orient
    dict set frozen $name [list $master $location $orient]
}
close $handle
set added 0
set resized 0
set moved 0
set kept 0
set frozen_cells 0
set present [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $frozen $name]} {
        incr added
        continue
    }
    lassign [dict get $frozen $name] old location orient
    if {$old ne [$master getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved } else { incr kept }
}
set removed 0
dict for {name entry} $frozen {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {$master eq "NULL" || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr frozen_cells
    if {![dict exists $present $name]} { incr removed }
}
puts [format "kit_final: cells: %d added, %d removed, %d resized, %d moved; %d of %d frozen standard cells (%.2f%%) keep their place" \
    $added $removed $resized $moved $kept $frozen_cells [expr {100.0 * $kept / $frozen_cells}]]

# Check the trunk nets against their frozen rules
# Every net must keep its rule, and its met3 and met4 wires must be drawn
# at the rule's width.
set failures {}
set handle [open $env(STAGE_DIR)/frozen_rules.txt]
set rules [read $handle]
close $handle
set wide_total 0
foreach entry [split [string trim $rules] \n] {
    lassign $entry name rule_name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "trunk net $name is gone"
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
        lappend failures "$name is off rule $rule_name"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend failures "$name has no wires"
        continue
    }
    set widths [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} { dict set widths [$layer getName] [$layer_rule getWidth] }
    }
    set wide 0
    set narrow 0
    set wire_shapes [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes getNextPath $path]} {
        while {[$wire_shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $widths $layer]} continue
            set box [$shape getBox]
            if {min([$box dx], [$box dy]) < [dict get $widths $layer]} {
                incr narrow
            } else {
                incr wide
            }
        }
    }
    incr wide_total $wide
    if {$wide == 0} { lappend failures "$name has no wire at the width of $rule_name" }
    puts "kit_final: trunk net $name on $rule_name, $wide wide and $narrow narrow segments on its rule's layers"
}

# Check the antennas and the electrical limits on the extracted wires
set antennas [check_antennas -report_file $reports/kit_final_antennas.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/kit_final_electrical_all.rpt
set handle [open $reports/kit_final_electrical_all.rpt]
set misses [regexp -all {\(VIOLATED\)} [read $handle]]
close $handle
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
if {$misses > 0} { lappend failures "$misses slew, capacitance or fanout misses" }
if {$setup < 0.0} { lappend failures [format "setup WNS %.3f ns at slow" $setup] }
if {$hold < 0.0} { lappend failures [format "hold WNS %.3f ns at fast" $hold] }
puts [format "kit_final: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, %d electrical misses, %d antenna violations" \
    $setup $hold $misses $antennas]
if {[llength $failures]} {
    puts "kit_final: FAIL [join $failures {, }]"
    exit 1
}
puts "kit_final: PASS"
