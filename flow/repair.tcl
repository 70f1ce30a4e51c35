# Placement repair

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 3_3_legal
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set reports $env(STAGE_DIR)/reports
file mkdir $reports

# Drive every SRAM input from a cell beside its pin
# The kit gives the macro inputs 0.06 um2 of gate, so their nets may carry
# only a few tens of um of met3 or met4, whatever diodes they get. Each data,
# address and control pin gets a buffer (or its own tie cell, for a
# constant) just outside the halo, which leaves a net of about 12 um on the
# lower layers. The buffer's own input takes the long wire. The short nets
# are marked dont_touch, so that no later repair removes a buffer and joins
# the pin to the long wire again. The clock pins are left to the clock trees.
set block [ord::get_db_block]
set halo $env(MACRO_HALO)
set driver_master [[ord::get_db] findMaster $env(SRAM_DRIVER)]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set sram_drivers {}
foreach {key macro} [find_macros] {
    set box [$macro getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach term [$macro getITerms] {
        set pin [[$term getMTerm] getName]
        set net [$term getNet]
        if {![$term isInputSignal] || [string match clk* $pin] || $net eq "NULL"} continue

        # Find the face of the pin and a spot outside the halo
        set shape [$term getBBox]
        set px [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set py [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set faces [list [list [expr {$px - $x0}] west] [list [expr {$x1 - $px}] east] \
            [list [expr {$py - $y0}] south] [list [expr {$y1 - $py}] north]]
        set face [lindex [lsort -real -index 0 $faces] 0 1]
        set source [$net getFirstOutput]
        set constant [string match *conb* [[[$source getInst] getMaster] getName]]
        set master [expr {$constant ? $tie_master : $driver_master}]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        switch $face {
            west { set x [expr {$x0 - $halo - 1 - $width}]; set y [expr {$py - $height / 2}] }
            east { set x [expr {$x1 + $halo + 1}]; set y [expr {$py - $height / 2}] }
            south { set x [expr {$px - $width / 2}]; set y [expr {$y0 - $halo - 1 - $height}] }
            north { set x [expr {$px - $width / 2}]; set y [expr {$y1 + $halo + 1}] }
        }
        set name "sram_drive_${key}_[string map {[ _ ] {}} $pin]"

        # Give a constant pin its own tie cell, a driven pin a buffer
        if {$constant} {
            set output [[$source getMTerm] getName]
            set inst [odb::dbInst_create $block $tie_master $name]
            set pin_net [odb::dbNet_create $block ${name}_net]
            $term disconnect
            $term connect $pin_net
            [$inst findITerm $output] connect $pin_net
            if {[llength [$net getITerms]] == 1} {
                set old [$source getInst]
                $source disconnect
                odb::dbNet_destroy $net
                if {![llength [lmap other [$old getITerms] {if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {set other} else continue}]]} {
                    odb::dbInst_destroy $old
                }
            }
        } else {
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [$master getName] \
                -load_pins [get_pins [$term getName /]] -location [list $x $y] \
                -buffer_name ${name}_ -net_name ${name}_net]]
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        [$term getNet] setDoNotTouch 1
        lappend sram_drivers [list $inst $term]
    }
}
global_connect
puts "repair: [llength $sram_drivers] SRAM input drivers placed"

# Repair slew, capacitance and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5 -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)

# Legalize what repair moved or added
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check that legalization left every SRAM driver beside its pin
set farthest 0.0
foreach pair $sram_drivers {
    lassign $pair inst term
    set cell [$inst getBBox]
    set shape [$term getBBox]
    set gap [microns [expr {abs([$shape xMin] + [$shape xMax] - [$cell xMin] - [$cell xMax]) / 2 \
        + abs([$shape yMin] + [$shape yMax] - [$cell yMin] - [$cell yMax]) / 2}]]
    set farthest [expr {max($farthest, $gap)}]
}
puts [format "repair: SRAM drivers at most %.1f um from their pins" $farthest]

# Report timing at the slow corner
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "timing: setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns at fast" $worst $total $hold]
foreach group {core_clk ctl_clk} {
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 30 \
        -endpoint_path_count 1 -format end > $reports/setup_${group}_endpoints.rpt
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 5 \
        -fields {slew cap fanout} -digits 3 > $reports/setup_${group}_paths.rpt
}
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
report_design_area

save_stage 3_4_repair
