# Kit update ECO cells and placement

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::eco_route_library 1
source $env(FLOW_ROOT)/flow/eco_route.tcl
set ::clock_tree_built 1
set reports $env(STAGE_DIR)/reports
file mkdir $reports

# Extract the frozen routes with the updated rules, in sessions of their own
# Extraction in this session would drop the router's patches and leave wires
# that the incremental router refuses (DRT-1010). The slow corner takes the
# maximum rules and the fast one the minimum, as sign-off does.
foreach {corner rc} {slow max fast min} {
    set spef $env(STAGE_DIR)/frozen_$corner.spef
    if {[file exists $spef] && [file mtime $spef] > [file mtime $env(ECO_SOURCE)]
        && [file mtime $spef] > [file mtime $env(KIT_DIR)/kit.stamp]} continue
    exec env EXTRACT_DB=$env(ECO_SOURCE) EXTRACT_RULES=$env(KIT_DIR)/rules/rules.openrcx.sky130A.$rc.calibre \
        EXTRACT_SPEF=$env(STAGE_DIR)/frozen_$corner.spef \
        openroad -no_init -exit $env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
}

# Open the frozen database on the updated kit
read_libraries
read_db $env(ECO_SOURCE)
prepare_timing
source $env(KIT_DIR)/setRC.tcl
route_settings
set block [ord::get_db_block]
set db [ord::get_db]

# Time on the extracted wires
read_spef -corner slow $env(STAGE_DIR)/frozen_slow.spef
read_spef -corner fast $env(STAGE_DIR)/frozen_fast.spef
read_constraints
report_stage kit_frozen
report_check_types -max_slew -max_capacitance -violators > $reports/kit_frozen_electrical_all.rpt
set before_antennas [check_antennas -report_file $reports/kit_frozen_antennas.rpt]
puts "kit_eco: frozen database has $before_antennas antenna violations"

proc banned {master} {
    foreach pattern $::env(KIT_BANNED) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return [$term getNet] }
    }
    return NULL
}

# Move the loads of a buffer onto its input net and delete it
proc bypass_buffer {inst} {
    set from [output_net $inst]
    set to [input_net $inst]
    if {$from eq "NULL" || $to eq "NULL"} { error "buffer [$inst getName] is not connected" }
    foreach term [$from getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $to
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $from
}

# Remove the fill, and note every cell's master and place and every net's pins
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [all_net_pins]
set frozen_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} { incr frozen_cells }
}

# Sort the banned instances
set clock_pads {}
set data_delays {}
set drive_one {}
set mux4s {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![banned $master]} continue
    set output [output_net $inst]
    set clock_net [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
        if {$clock_net || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
            lappend clock_pads $inst
        } else {
            lappend data_delays $inst
        }
    } elseif {[regexp {__mux4_} $master]} {
        lappend mux4s $inst
    } else {
        lappend drive_one $inst
    }
}
puts "kit_eco: banned instances: [llength $clock_pads] clock pads, [llength $data_delays] data delay cells,\
    [llength $drive_one] drive-1 clock cells, [llength $mux4s] mux4"

global_route -start_incremental

# Rebuild the clock pad chains from clock buffers of the same delay
# The trunk balancing measured these slow-corner delays for a pad buffer
# driving the next one. Each chain takes the fewest buffers that come
# within the balancing tolerance of 25 ps of its measured delay.
proc best_pads {delay} {
    set best {}
    set best_error 1e9
    for {set count 1} {$count <= 40 && $best_error > 0.025} {incr count} {
        for {set small 0} {$small <= $count} {incr small} {
            set error [expr {abs(($count - $small) * 0.24 + $small * 0.19 - $delay)}]
            if {$error < $best_error} {
                set best_error $error
                set best [concat [lrepeat [expr {$count - $small}] sky130_fd_sc_hd__clkbuf_4] [lrepeat $small sky130_fd_sc_hd__clkbuf_2]]
            }
        }
    }
    return $best
}

set pad_set [dict create]
foreach inst $clock_pads { dict set pad_set [$inst getName] 1 }
set chains {}
foreach inst $clock_pads {
    set driver NULL
    set net [input_net $inst]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver ne "NULL" && [dict exists $pad_set [$driver getName]]} continue
    set chain [list $inst]
    while 1 {
        set net [output_net [lindex $chain end]]
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads [$term getInst] }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![dict exists $pad_set [[lindex $loads 0] getName]]} break
        lappend chain [lindex $loads 0]
    }
    lappend chains $chain
}

set pads_added 0
set pads_removed 0
set chain_report [open $reports/kit_pad_chains.rpt w]
foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set delay [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
    set masters [best_pads $delay]
    puts $chain_report [format "%-48s %6.3f ns: %d banned pads -> %s" [$first getName] $delay [llength $chain] \
        [lmap master $masters { regsub {sky130_fd_sc_hd__} $master "" }]]

    # Swap the pads in place, then lengthen or shorten the chain at its end
    set count [expr {min([llength $chain], [llength $masters])}]
    for {set index 0} {$index < $count} {incr index} {
        [lindex $chain $index] swapMaster [$db findMaster [lindex $masters $index]]
    }
    foreach inst [lrange $chain $count end] {
        bypass_buffer $inst
        incr pads_removed
    }
    set tail [lindex $chain [expr {$count - 1}]]
    set output [output_net $tail]
    for {set index $count} {$index < [llength $masters]} {incr index} {
        set name [$tail getName]_$index
        set inst [odb::dbInst_create $block [$db findMaster [lindex $masters $index]] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$tail findITerm X] disconnect
        [$tail findITerm X] connect $net
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation {*}[$tail getLocation]
        $inst setPlacementStatus PLACED
        set tail $inst
        incr pads_added
    }
}
close $chain_report
puts "kit_eco: [llength $chains] pad chains rebuilt from clock buffers, $pads_added pads added, $pads_removed removed"

# Remove the banned delay cells from the data paths
# Hold repair below puts in allowed buffers where they are still needed. A
# delay cell on a port's net stands as that port's buffer, so it becomes a
# buf_2 instead: in the release run rel1 three register-port inputs
# (reg_wdata[2], [5] and [11]) had only their delay cell between the port
# and a flop, hold repair needed no buffer there, and sign-off's
# port_buffers check failed on the ECO database.
set bypassed 0
set swapped 0
foreach inst $data_delays {
    set output [output_net $inst]
    set input [input_net $inst]
    if {[llength [$output getBTerms]] || ($input ne "NULL" && [llength [$input getBTerms]])} {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__buf_2]
        incr swapped
    } else {
        bypass_buffer $inst
        incr bypassed
    }
}
puts "kit_eco: $bypassed data delay cells removed, $swapped at ports swapped to buf_2"

# Replace the drive-1 clock cells
# On data nets buf_1 and inv_1 take the same site and about the same input
# capacitance. Cells that drive a clock net take the clock cells of drive 2.
set replacements {
    sky130_fd_sc_hd__clkbuf_1 {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2}
    sky130_fd_sc_hd__clkinv_1 {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkinv_2}
    sky130_fd_sc_hd__lpflow_clkbufkapwr_1 {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2}
    sky130_fd_sc_hd__lpflow_clkinvkapwr_1 {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkinv_2}
}
set resized [dict create]
foreach inst $drive_one {
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    set clock_net [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
    set new [lindex [dict get $replacements $master] $clock_net]
    $inst swapMaster [$db findMaster $new]
    dict incr resized "[regsub {sky130_fd_sc_hd__} $master {}] -> [regsub {sky130_fd_sc_hd__} $new {}]"
}
dict for {change count} $resized { puts "kit_eco: $count $change" }

# Split each mux4 into three mux2 of the same function
# X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0)
foreach inst $mux4s {
    set name [$inst getName]
    regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
    set pins [dict create]
    foreach term [$inst getITerms] {
        dict set pins [[$term getMTerm] getName] [$term getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set small [$db findMaster sky130_fd_sc_hd__mux2_1]
    set large [$db findMaster sky130_fd_sc_hd__mux2_[expr {$drive == 1 ? 1 : $drive}]]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    foreach {suffix master a0 a1 select output} [list \
        low $small A0 A1 S0 $low high $small A2 A3 S0 $high] {
        set part [odb::dbInst_create $block $master ${name}_$suffix]
        [$part findITerm A0] connect [dict get $pins $a0]
        [$part findITerm A1] connect [dict get $pins $a1]
        [$part findITerm S] connect [dict get $pins $select]
        [$part findITerm X] connect $output
        $part setLocation {*}$location
        $part setPlacementStatus PLACED
    }
    set part [odb::dbInst_create $block $large ${name}_out]
    [$part findITerm A0] connect $low
    [$part findITerm A1] connect $high
    [$part findITerm S] connect [dict get $pins S1]
    [$part findITerm X] connect [dict get $pins X]
    $part setLocation {*}$location
    $part setPlacementStatus PLACED
}
global_connect

# Time the changed nets on the placement estimate and the rest on the extraction
# Without an estimate the repairs took the wire-load model for every net
# that they changed, which read long new nets as short. The estimate comes
# after the edits, since the repairs stop (EST-0104) on an estimate that
# still holds the destroyed nets.
set ::eco_spefs [list slow $env(STAGE_DIR)/frozen_slow.spef fast $env(STAGE_DIR)/frozen_fast.spef]
set ::eco_spef_pins $pins_before
set estimated [eco_parasitics]
puts "kit_eco: $estimated changed nets timed on the placement estimate"
report_stage kit_replaced

# Move loads that a repeater chain passes on its way to them onto the
# chain (flow/retap.tcl). On the frozen database of clean_r4 on the
# updated kit this took the window gate's enable from +0.06 to +4.94 ns.
source $env(FLOW_ROOT)/flow/retap.tcl
set retapped [retap_chain_loads $env(KIT_ECO_RETAP_SLACK) $env(KIT_ECO_RETAP_DISTANCE) $env(KIT_ECO_RETAP_GAIN) \
    $reports/kit_retap.rpt]
set handle [open $reports/kit_retap.rpt]
set moved [regexp -all -line {^\S+: } [read $handle]]
close $handle
puts "kit_eco: $moved loads moved onto earlier nets of their repeater chains ([llength $retapped] nets changed)"
report_stage kit_retapped

# Repair what the edits and the new capacitance break
# The margins cover the new routes of the changed nets. The split limit
# leaves room for the new routes of the long nets, whose slew moved by up
# to 0.3 ns on the full reroute.
puts "kit_eco: repairing slew, capacitance and timing"
split_slow_nets $env(KIT_ECO_SPLIT_SLEW) $env(KIT_ECO_SPLIT_BUFFER)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold \
    -setup_margin $env(KIT_ECO_SETUP_MARGIN) \
    -hold_margin $env(HOLD_SLACK_MARGIN)

# Find new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    }
}
puts "kit_eco: [dict size $changed] new or resized cells"

# Legalize the new and resized cells with every other cell locked
legalize_changed $changed

# Route the changed nets globally
# Their wires stay until the routing stage. Wires destroyed inside the
# incremental session after the timing repair left a changed net that the
# global router holds no entry for, and it stopped with Signal 11 in
# updateDirtyRoutes.
global_route -end_incremental -congestion_report_file $reports/kit_eco_congestion.rpt
set reroute 0
set handle [open $env(STAGE_DIR)/changed_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        puts $handle $name
        incr reroute
    }
}
close $handle
puts "kit_eco: $reroute nets with changed pins routed globally"

# List the frozen cells and the ruled nets for the final checks
set handle [open $env(STAGE_DIR)/frozen_cells.txt w]
dict for {name entry} $before { puts $handle [list $name {*}$entry] }
close $handle
set handle [open $env(STAGE_DIR)/frozen_rules.txt w]
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    puts $handle [list [$net getName] [[$net getNonDefaultRule] getName]]
    incr ruled
}
close $handle
puts "kit_eco: $frozen_cells frozen standard cells and $ruled nets on non-default rules listed"

report_stage kit_placed
save_stage 5_3_kit_placed
