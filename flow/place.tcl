# Global placement

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 3_1_blockages
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# Seed every cell in its zone
# Slice cells start in a small cloud in the read channel of their bank pair,
# the register port in the west zone and the rest below the tables.
set block [ord::get_db_block]
set plan [strip_plan]
set macros [find_macros]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set table_y0 [microns [[[dict get $macros code_table] getBBox] yMin]]
set bank_y1 [microns [[[dict get $macros bank0] getBBox] yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set centre_x [expr {([lindex [dict get $plan tables] 0] + [lindex [dict get $plan tables] 1]) / 2}]
set seeds [dict create \
    west [list [expr {([lindex [dict get $plan west] 0] + [lindex [dict get $plan west] 1]) / 2}] $middle_y] \
    centre [list $centre_x [expr {($core_y0 + $table_y0) / 2}]]]
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [dict get $plan read$pair] x0 x1
    set read_x [expr {($x0 + $x1) / 2}]
    dict set seeds pair$pair [list $read_x $middle_y]
    dict set seeds leaf$pair [list $read_x [expr {$bank_y1 + 40}]]
    dict set seeds branch$pair [list [expr {($read_x + $centre_x) / 2}] [expr {$bank_y1 + 40}]]
}

# Find the flops of ctl_clk, behind its clock gates too
set control_flops {}
set queue [list [$block findNet ctl_clk]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        } else {
            dict set control_flops [$inst getName] 1
        }
    }
}
if {![dict size $control_flops]} { error "place: ctl_clk reaches no flop" }
lassign [dict get $plan west] west_x0 west_x1

# Hold the distribution leaves at the head of their read channel
# Their hop carries the operation from the branch in the north band to the
# slice. Left free, they and the lanes behind them gather at the distribution
# root, because the operation bus is wider than the lane's bus to its bank.
# They are freed again after global placement.
expr {srand(1)}
set seeded 0
set leaves {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set status PLACED
    set spread 20
    if {[regexp {^u_distribute/g_branch\\?\[(\d)\\?\]\.g_leaf} $name -> pair]} {
        set zone leaf$pair
        set status FIRM
        set spread 60
        lappend leaves $inst
    } elseif {[regexp {^u_distribute/g_branch\\?\[(\d)\\?\]\.} $name -> pair]} {
        set zone branch$pair
    } elseif {[regexp {^g_slice\\?\[(\d+)\\?\]\.} $name -> slice]} {
        set zone pair[expr {$slice / 2}]
    } elseif {[dict exists $control_flops $name]} {
        # Hold the control-clock flops in the west zone
        # Left free, the placer draws them to the core registers that load
        # their settings, far from the register port and the ctl_clk pin.
        set x [expr {$west_x0 + 10 + ($west_x1 - $west_x0 - 20) * rand()}]
        set y [expr {$middle_y + 500 * (rand() - 0.5)}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend leaves $inst
        incr seeded
        continue
    } elseif {[string match u_regs/* $name]} {
        set zone west
    } else {
        set zone centre
    }
    lassign [dict get $seeds $zone] x y
    $inst setLocation [dbu [expr {$x + $spread * (rand() - 0.5)}]] [dbu [expr {$y + $spread * (rand() - 0.5)}]]
    $inst setPlacementStatus $status
    incr seeded
}
puts "place: $seeded cells seeded in their zones, [llength $leaves] distribution leaf and control flops held"

# Leave the nets of thousands of sinks (scan_en, the synchronized reset)
# to trees of their own. repair_design runs for over ten minutes on each,
# also inside timing-driven placement. Clock nets are left to the tree
# builder.
source $env(FLOW_ROOT)/flow/fanout.tcl
set wide_nets [find_wide_nets $env(FANOUT_TREE_LIMIT)]
puts "place: nets left to their own trees: [lmap net $wide_nets {$net getName}]"
foreach net $wide_nets { set_dont_touch [get_nets [$net getName]] }

# Spread the cells from their seeds
# Region groups would hold each slice in its column, but the global placer
# of this OpenROAD diverges on them, since it counts every fixed cell of the
# core against each region. The seeds and the held leaves guide the slices
# instead, and the legalization stage counts how many stay in their column.
set options {}
if {$env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
global_placement -density $env(PLACE_DENSITY) -skip_initial_place {*}$options
foreach inst $leaves { $inst setPlacementStatus PLACED }

# Buffer the wide nets by location
foreach net $wide_nets {
    unset_dont_touch [get_nets [$net getName]]
    build_fanout_tree [$net getName] 24 sky130_fd_sc_hd__buf_8
}

# Stitch the scan chains by location, once a script for it is given
if {$env(SCAN_STITCH_TCL) ne ""} {
    source $env(SCAN_STITCH_TCL)
}

save_stage 3_2_global
