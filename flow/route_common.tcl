# Clock tree and routing setup

# Read the SDC again once the tree exists, so that the port delays count
# from the registers' mean clock arrival and not from the clock port.
proc read_constraints {} {
    set ::clock_tree_built 1
    foreach path $::env(FLOW_SDC_FILES) {
        read_sdc $path
    }
    set_propagated_clock [all_clocks]
}

proc report_stage {stage} {
    set reports $::env(STAGE_DIR)/reports
    file mkdir $reports

    # Print slack at both corners
    set setup [sta::worst_slack -max -corner slow]
    set setup_total [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set hold_total [sta::total_negative_slack -min -corner fast]
    puts [format "timing: %s setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns, TNS %.3f ns at fast" \
        $stage $setup $setup_total $hold $hold_total]

    # Count hold buffers against the standard cells
    set cells 0
    set cell_area 0.0
    set buffers 0
    set buffer_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
    puts [format "cells: %s %d standard cells, %.0f um2; %d hold buffers, %.0f um2 (%.2f%%)" \
        $stage $cells $cell_area $buffers $buffer_area [expr {100.0 * $buffer_area / $cell_area}]]

    # Print the tree's skew and latency
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
    report_clock_latency -digits 3

    # Keep the worst paths
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_hold.rpt
    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end > $reports/${stage}_setup_endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area
}

proc save_picture {} {
    file mkdir [file dirname $::env(IMAGE_FILE)]
    save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
    puts "image: wrote $::env(IMAGE_FILE)"
}
