# Fixed-layout fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# Move the first macro one site east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 460}] $y
$inst setPlacementStatus FIRM
puts "fault: moved [$inst getName] by 0.46 um"

write_db $env(FAULT_DB)
