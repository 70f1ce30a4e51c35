# Hand-off abstract

read_db $env(HANDOFF_DB)

# Cover every occupied layer with one obstruction
# Signals fill met1 to met4 and the supply straps met5, so the chip can
# route nothing of its own over the block. The form with each shape bloated
# came to 26 MB here.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_OUT)/rubicon_sfp.lef
puts "handoff: wrote rubicon_sfp.lef"
