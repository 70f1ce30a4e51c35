# Scan flop replacement

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_4_taps

# Count flops before and after
proc count_flops {} {
    set plain 0
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__s(e?df)} $master]} {
            incr scan
        } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
            incr plain
        }
    }
    return [list $plain $scan]
}

lassign [count_flops] plain scan
puts "scan: $plain plain and $scan scan flops before replacement"
scan_replace
lassign [count_flops] plain scan
puts "scan: $plain plain and $scan scan flops after replacement"
if {$plain != 0} { error "scan: $plain flops have no scan twin" }

# Connect every scan enable to scan_en
# scan_replace leaves SCE and SCD open. SCD stays open until the chains are
# stitched after global placement.
set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
set connected 0
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ![regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} continue
    $pin connect $scan_en
    incr connected
}
puts "scan: $connected scan enables on scan_en"

save_stage 2_5_scan
