# Tap cells

source $env(FLOW_ROOT)/flow/common.tcl
open_stage 2_3_pins

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

save_stage 2_4_taps
