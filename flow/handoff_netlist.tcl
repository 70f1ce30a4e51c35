# Hand-off netlists

read_db $env(HANDOFF_DB)

# Leave out the cells that have no signal pin
# Fill and tap cells are most of the instances and carry nothing that
# simulation, timing or LVS needs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
        if {$signals == 0 && ![$master isBlock]} { lappend physical [$master getName] }
    }
}
puts "handoff: leaving out [llength $physical] masters without signals"

write_verilog -remove_cells $physical $env(HANDOFF_OUT)/rubicon_sfp.v
puts "handoff: wrote rubicon_sfp.v"
write_verilog -include_pwr_gnd -remove_cells $physical $env(HANDOFF_OUT)/rubicon_sfp_power.v
puts "handoff: wrote rubicon_sfp_power.v"
