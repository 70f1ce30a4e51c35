# Kit update ECO

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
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
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}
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
# Hold repair below puts in allowed buffers where they are still needed.
set bypassed 0
set swapped 0
foreach inst $data_delays {
    set output [output_net $inst]
    if {[llength [$output getBTerms]]} {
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
report_stage kit_replaced

# Repair what the edits and the new capacitance break
puts "kit_eco: repairing slew, capacitance and timing"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold \
    -setup_margin $env(SETUP_SLACK_MARGIN) \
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

# Legalize with every other cell locked, so that only these move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Count the changes against the frozen database
proc count_changes {} {
    set added 0
    set resized 0
    set moved 0
    set kept 0
    set names [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set name [$inst getName]
        dict set names $name 1
        if {![dict exists $::before $name]} {
            incr added
            continue
        }
        lassign [dict get $::before $name] old location orient
        if {$old ne [$master getName]} { incr resized }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        } else {
            incr kept
        }
    }
    set removed [expr {[dict size $::before] - [llength [$::block getInsts]] + $added}]
    puts [format "kit_eco: cells: %d added, %d removed, %d resized, %d moved; %d of %d frozen standard cells (%.2f%%) keep their place" \
        $added $removed $resized $moved $kept $::frozen_cells [expr {100.0 * $kept / $::frozen_cells}]]
}
count_changes

# Reroute the nets whose pins changed or moved
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
        && ![dict exists $changed $name]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
# Route the trunk nets afresh as well
# A new router session reads their wide segments at the layer's default
# width, flags a same-net spacing marker at every jog (200 on the timing
# ECO of run tap_centre) and then moves the trunk, which left it open.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set nets [$net getName] $net }
}

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "kit_eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/kit_eco_congestion.rpt

# Keep the last routed database if a round of the router stops
set ::kept ""
proc keep_routed {stage message} {
    if {$::kept eq ""} { error "kit_eco: the $stage stopped ($message) before any routed result was saved" }
    puts "kit_eco: WARNING the $stage stopped ($message), so the last routed database is kept"
    exit 0
}

# Route the changed nets, and reroute the nets of pins that lose access
# The router can stop on a pin of an untouched cell beside a new one
# (DRT-1231). That net's wires are destroyed, so that the pin is reached
# afresh, and the route is run again.
proc route_changes {stage} {
    set reports $::env(STAGE_DIR)/reports
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log $reports/kit_eco_${stage}_route.log
        set command [list detailed_route -output_drc $reports/kit_eco_drc.rpt -verbose 1 \
            -droute_end_iter $::env(DROUTE_END_ITERATION)]
        if {![catch {tee -file $log $command} message]} {
            return
        }
        set handle [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {![llength $pins]} { keep_routed "$stage round" $message }
        foreach {-> name} $pins {
            set iterm [$::block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { keep_routed "$stage round" "no net at $name" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "kit_eco: $name has no access point, its net is routed afresh"
        }
    }
    keep_routed "$stage round" "pins still without access points after $attempt attempts"
}

proc save_eco {} {
    save_stage 5_3_kit_eco
    set ::kept 5_3_kit_eco
}

route_changes timing
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/kit_eco_antennas.rpt]
puts "kit_eco: $violations DRC violations and $antennas antenna violations after the timing round"
save_eco

# Protect the nets that the new routes leave open to antenna damage
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antenna_nets 3 10
    route_changes antenna$round
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/kit_eco_antennas.rpt]
    puts "kit_eco: $violations DRC violations and $antennas antenna violations after antenna round $round"
    save_eco
}
count_changes
if {$violations > 0} {
    puts "kit_eco: WARNING $violations DRC violations remain"
}
