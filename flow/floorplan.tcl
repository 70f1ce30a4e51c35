# Floorplan

source $env(FLOW_ROOT)/flow/common.tcl
read_libraries
read_db $env(SYNTH_ODB)
prepare_timing
set block [ord::get_db_block]

# Measure cells and macros, flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)_(\d+)$} [$master getName] -> kind drive]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
        if {$twin eq "NULL"} { set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_1] }
        if {$twin ne "NULL"} {
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.0f um2 of cells with %d flops as scan flops, %.0f um2 of macros" $cell_area $flops $macro_area]

# Set the outline fixed at RTL freeze
# The die is the strip that the chip reserves, 4.5:1 at the area that the
# starting utilization gave at freeze. The core sits inside it on the site
# and row grid, 22 sites and 4 rows in from each edge.
set die_width 5783.12
set die_height 1286.56
set margin_x [expr {22 * 0.46}]
set margin_y [expr {4 * 2.72}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, %.3f:1), core %.2f x %.2f um, %.2f%% at the cells' area" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

save_stage 2_1_floorplan
