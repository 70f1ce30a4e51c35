# Hand-off parasitics

read_db $env(HANDOFF_DB)

# Set the kit's resistance per cut
# The technology LEF gives none, so vias would count as shorts.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the corner's rules
define_process_corner -ext_model_index 0 $env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $env(HANDOFF_RC_RULES)
set raw $env(HANDOFF_OUT)/rubicon_sfp_$env(HANDOFF_CORNER).spef.raw
write_spef $raw

# Declare a divider that no name contains
# The netlist is flat, and its names keep the module path with a plain
# slash (g_slice[6].u_lane/net1). Under the default divider write_spef
# escapes those slashes, and a reader that takes the SPEF's names as they
# stand would look for an instance g_slice[6].u_lane.
set spef $env(HANDOFF_OUT)/rubicon_sfp_$env(HANDOFF_CORNER).spef
set input [open $raw r]
set output [open $spef.tmp w]
while {[gets $input line] >= 0} {
    if {$line eq "*DIVIDER /"} { set line "*DIVIDER |" }
    puts $output [string map {\\/ /} $line]
}
close $input
close $output
file delete $raw
file rename -force $spef.tmp $spef
puts "handoff: wrote [file tail $spef]"
