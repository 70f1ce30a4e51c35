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

# Size the core for the target utilization
# Taps come one per 28 um of row (tapcell -distance 14 in a checkerboard),
# a share of the area outside the macros that the target must include.
set tap [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set row_height 2.72
set tap_share [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]] / ($row_height * 28.0)}]
set utilization [expr {$env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [snap_up [expr {sqrt($core_area * $env(CORE_ASPECT))}] 0.46]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), taps %.2f%% of the free area" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {100 * $tap_share}]]

# Set the outline
set margin_x [expr {22 * 0.46}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

save_stage 2_1_floorplan
