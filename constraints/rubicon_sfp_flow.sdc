# Rubicon-SFP flow constraints

set leave_test_pins_free 1
source $::env(FLOW_ROOT)/constraints/rubicon_sfp_func.sdc
