# Floorplan faults for check_floorplan

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# Turn bank 5 so that its read port faces away from bank 4
foreach inst [$block getInsts] {
    if {[regexp {g_slice\\?\[5\\?\]\.u_bank/u_sram/u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R270
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to R270"
    }
}

# Move an output bit to the west edge
place_pin -pin_name {sfo_data[9]} -layer met3 -location {0 400} -pin_size {2.0 0.30} -force_to_die_boundary
puts "fault: sfo_data\[9\] moved to the west edge"

# Drop a cell into the code table's keep-out
foreach inst [$block getInsts] {
    if {[string match *u_code_table/u_macro [$inst getName]]} {
        set box [$inst getBBox]
        set table_box [list [$box xMin] [$box yMin]]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(nand|nor)2_1$} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[lindex $table_box 0] - 4000}] [expr {[lindex $table_box 1] + 100000}]
        puts "fault: [$inst getName] moved next to the code table"
        break
    }
}

# Break scan chain 1 after its first flop, or start a stray chain on
# scan_in[1] where none is stitched
set scan_net [[$block findBTerm "scan_in\[1\]"] getNet]
set head ""
foreach pin [$scan_net getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} { set head [$pin getInst] }
}
if {$head ne ""} {
    foreach pin [[[$head findITerm Q] getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} {
            $pin disconnect
            puts "fault: scan chain 1 cut after [$head getName]"
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
            [$inst findITerm SCD] connect $scan_net
            puts "fault: scan_in\[1\] stitched to [$inst getName]"
            break
        }
    }
}

write_db $env(FAULT_DB)
