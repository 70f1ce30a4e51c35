# Hand-off constraints of one mode

# Load every corner, so that the port budgets count from the register
# nearest the mean clock arrival at all three
# The SRAMs' typical view stands in every corner, so the reader warns that
# its library exists already (STA-1140).
define_corners {*}$env(HANDOFF_CORNERS)
foreach corner $env(HANDOFF_CORNERS) {
    read_liberty -corner $corner $env(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach macro $env(SRAM_MACROS) {
        read_liberty -corner $corner $env(HANDOFF_VIEWS)/$macro.lib
    }
}
read_db $env(HANDOFF_DB)

# Read each corner's parasitics under the divider that they declare
foreach corner $env(HANDOFF_CORNERS) {
    set spef $env(HANDOFF_OUT)/rubicon_sfp_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# Resolve the mode's constraints on the routed tree and write them out
set ::clock_tree_built 1
read_sdc $env(FLOW_ROOT)/constraints/rubicon_sfp_$env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $env(HANDOFF_OUT)/rubicon_sfp_$env(HANDOFF_MODE).sdc
puts "handoff: wrote rubicon_sfp_$env(HANDOFF_MODE).sdc"
