# Tie off the reset of the sweep done flop in the drain control
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\\(u_drain\/\)\{0,1\}sweep_done\$[^ ]*  (/,/);$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
