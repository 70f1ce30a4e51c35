# Parasitics of a routed database with given rules
# Used for the corner extractions of the detailed-route stage and of the
# kit-update ECO. Each cut layer gets the kit's resistance per cut
# (SkyWater sky130 process documentation, contact and via resistance):
# the platform's values for via3 and via4 are about a ninth and a
# sixtieth of those.

read_db $env(EXTRACT_DB)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "extract: no layer $layer in the technology" }
    $cut setResistance $ohms
}
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF).tmp
file rename -force $env(EXTRACT_SPEF).tmp $env(EXTRACT_SPEF)
puts "extract: wrote $env(EXTRACT_SPEF)"
