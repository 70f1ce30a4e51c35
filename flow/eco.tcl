# Timing ECO on the routed database

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
set ::clock_tree_built 1

open_stage 5_2_route
route_settings
set reports $env(STAGE_DIR)/reports
set block [ord::get_db_block]

# Time on the sign-off corners' extractions
# Sign-off times the slow corner on the maximum RC rules and the fast one
# on the minimum, as the detailed-route stage's repair rounds do; their
# last extraction read the same hold slack as sign-off (+0.054 ns at ff,
# run corner_repair). The flow's nominal extraction read 22 ps less hold
# (0.044 against 0.066 ns, run clean_r2), which set off a routing round
# for 19 hold buffers that sign-off did not need. Each extraction runs in
# a session of its own, since here it would drop the router's patches and
# leave wires that the incremental router refuses (DRT-1010).
foreach {corner rc} {slow max fast min} {
    exec env EXTRACT_DB=$env(STAGE_DIR)/5_2_route.odb \
        EXTRACT_RULES=$env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre \
        EXTRACT_SPEF=$env(STAGE_DIR)/5_2_route_eco_$corner.spef \
        openroad -no_init -exit $env(FLOW_ROOT)/flow/kit_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $env(STAGE_DIR)/5_2_route_eco_$corner.spef
}
read_constraints
report_stage eco_before
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set antennas [check_antennas -report_file $reports/eco_antennas_before.rpt]
puts "eco: setup $setup ns, hold $hold ns, $antennas antenna violations"
if {$setup >= $env(SETUP_SLACK_MARGIN) && $hold >= $env(ECO_HOLD_TRIGGER) && $antennas == 0} {
    puts "eco: nothing to change"
    save_stage 5_3_eco
    exit
}

# Keep the last routed database if a round of the router stops
set ::kept 5_2_route
proc keep_routed {stage message} {
    puts "eco: WARNING the $stage stopped ($message), so $::kept.odb is kept"
    if {$::kept ne "5_3_eco"} {
        file copy -force $::env(STAGE_DIR)/$::kept.odb $::env(STAGE_DIR)/5_3_eco.odb
    }
    exit 0
}

# Route the changed nets, and reroute the nets of pins that lose their
# access points
# The router can stop on a pin of an untouched cell beside a new one
# (DRT-1231). Its net's wires are then destroyed, so that the pin is reached
# afresh, and the route is run again.
proc route_changes {stage} {
    set reports $::env(STAGE_DIR)/reports
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log $reports/eco_${stage}_route.log
        set command [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 \
            -droute_end_iter $::env(DROUTE_END_ITERATION)]
        if {![catch {tee -file $log $command} message]} {
            return
        }
        set handle [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {![llength $pins]} { keep_routed "$stage round" $message }
        foreach {-> name} $pins {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { keep_routed "$stage round" "no net at $name" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco: $name has no access point, its net is routed afresh"
        }
    }
    keep_routed "$stage round" "pins still without access points after $attempt attempts"
}

# Note every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
puts "eco: repairing setup and hold"
global_route -start_incremental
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
puts "eco: [dict size $changed] new or resized cells"

# Legalize the new and resized cells with every other cell locked
legalize_changed $changed

# Reroute the nets whose pins changed
set nets {}
foreach inst [dict values $changed] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route_changes timing
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $violations DRC violations and $antennas antenna violations after the timing round"
save_stage 5_3_eco
set ::kept 5_3_eco

# Protect the nets that the routes still leave open to antenna damage
# A second round serves the nets whose new routes break the rule again.
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
    repair_antenna_nets 3 10
    route_changes antenna$round
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "eco: $violations DRC violations and $antennas antenna violations after antenna round $round"
    save_stage 5_3_eco
}

# Time the result
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
read_constraints
report_stage eco
if {$violations > 0} {
    puts "eco: WARNING $violations DRC violations remain"
}
