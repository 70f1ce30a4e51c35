# Pin placement

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_2_macros
set plan [strip_plan]
set die [[ord::get_db_block] getDieArea]
set die_top [microns [$die yMax]]

# Put a list of pins along an edge from a first track at a fixed pitch
proc place_row {names layer edge start pitch} {
    set position $start
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location [list $position $::die_top] -pin_size {0.28 2.0} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.28 2.0} -force_to_die_boundary }
            west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {2.0 0.30} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Snap a coordinate to a track of a layer: offset + k * pitch
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# North, in the centre zone, with core_clk above the gap between the tables
lassign [dict get $plan tables] tables_x0 tables_x1
set centre [on_track [expr {($tables_x0 + $tables_x1) / 2}] 0.23 0.46]
set north [concat [bus pix_gray 0 7] pix_line_start pix_frame_start pix_valid pix_ready \
    core_clk core_rst_n vec_ready vec_valid vec_frame_start [bus vec_data 0 15]]
set pitch 9.2
place_row $north met2 north [expr {$centre - [lsearch $north core_clk] * $pitch}] $pitch
puts "pins: [llength $north] north, core_clk at x = $centre"

# South, each output byte below the read channel that holds its lane
set pitch 4.6
for {set channel 0} {$channel < 4} {incr channel} {
    lassign [dict get $plan read$channel] channel_x0 channel_x1
    set bits [bus sfo_data [expr {16 * $channel}] [expr {16 * $channel + 15}]]
    set start [on_track [expr {($channel_x0 + $channel_x1) / 2 - 7.5 * $pitch}] 0.23 0.46]
    place_row $bits met2 south $start $pitch
}
place_row {sfo_valid sfo_ready sfo_frame_start} met2 south [expr {$centre - 9.2}] 9.2
puts "pins: 67 south"

# West, north to south, centred on the core
set west [concat ctl_clk ctl_rst_n reg_req reg_write reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] \
    [bus reg_rdata 0 31] test_mode scan_en [bus scan_in 0 3] [bus scan_out 0 3]]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set pitch 6.8
set start [on_track [expr {($core_y0 + $core_y1) / 2 + ([llength $west] - 1) * $pitch / 2}] 0.34 0.68]
place_row $west met3 west $start [expr {-$pitch}]
puts "pins: [llength $west] west"

# Check that every port got a place
set missing {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend missing [$term getName]
    }
}
if {[llength $missing]} { error "pins: not placed: $missing" }

save_stage 2_3_pins
