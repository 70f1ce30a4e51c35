# Hand-off timing model of one corner

# Load this corner alone
# With several corners in one session the fast model takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $env(HANDOFF_CORNER)
read_liberty $env(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach macro $env(SRAM_MACROS) {
    read_liberty $env(HANDOFF_VIEWS)/$macro.lib
}
read_db $env(HANDOFF_DB)
set spef $env(HANDOFF_OUT)/rubicon_sfp_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the functional constraints without their driving cells
# write_timing_model counts a port's driving cell into every arc from it,
# the clock port's included, so the model would carry the neighbour's
# buffer twice. The top gives its own drivers.
set constraints $env(HANDOFF_OUT)/rubicon_sfp_func.sdc
set model_constraints $env(HANDOFF_OUT)/rubicon_sfp_func_$corner.model.sdc
set input [open $constraints r]
set output [open $model_constraints w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped == 0} { error "handoff: no set_driving_cell found in $constraints" }
puts "handoff: dropped $dropped driving cells"
read_sdc $model_constraints

# Report the corner's slack, which the model carries to the top
puts [format "handoff: worst slack at %s, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
# The worst hold path of this session, for the integration guide
report_checks -path_delay min -digits 3 -fields {slew cap input_pins}

write_timing_model -library_name rubicon_sfp_$corner -cell_name rubicon_sfp \
    $env(HANDOFF_OUT)/rubicon_sfp_$corner.lib
puts "handoff: wrote rubicon_sfp_$corner.lib"
