# Parasitics with the updated rules

read_db $env(EXTRACT_DB)
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF).tmp
file rename -force $env(EXTRACT_SPEF).tmp $env(EXTRACT_SPEF)
puts "extract: wrote $env(EXTRACT_SPEF)"
