# Power grid

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_5_scan
source $env(FLOW_ROOT)/flow/pdn_grid.tcl
save_stage 2_6_pdn
