# Flat copy of the final database

read_db $env(HANDOFF_SOURCE)/6_final.odb

# Flatten the kept modules through DEF
# DEF holds only the flat nets, which are the routed ones. The masters'
# access points still belong to the old block and must go with it.
if {[[ord::get_db] hasHierarchy]} {
    set def $env(HANDOFF_OUT)/rubicon_sfp_flat.def
    write_def $def
    foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $def
    file delete $def
    puts "handoff: flattened the module hierarchy"
}

# Write the tree builder's escaped slashes plainly
# Inside a kept module it names its cells and nets with \/, while the
# synthesized names use a plain slash. A SPEF can carry only one form, so
# the netlist, parasitics and constraints all take the plain one.
set renamed 0
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "handoff: renamed $renamed cells and nets"

write_db $env(HANDOFF_OUT)/rubicon_sfp_flat.odb.tmp
file rename -force $env(HANDOFF_OUT)/rubicon_sfp_flat.odb.tmp $env(HANDOFF_OUT)/rubicon_sfp_flat.odb
puts "handoff: wrote rubicon_sfp_flat.odb"
