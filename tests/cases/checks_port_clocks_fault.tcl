# Port-register clock fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Put two delay cells between the clock tree and the register behind pix_gray[7]
set flop "NULL"
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq {u_input/pin_gray[7]$_DFF_PN0_}} { set flop $inst }
}
if {$flop eq "NULL"} { error "fault: no register u_input/pin_gray\[7\]" }
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
foreach index {1 2} {
    set delay [odb::dbInst_create $block $master clock_fault_delay$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net$index]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "fault: [$flop getName] clocked through two delay cells"

write_db $env(FAULT_DB)
