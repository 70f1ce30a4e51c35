# Tie off the reset of the output valid flop in every bank
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\\([^ ]*\/\)\{0,1\}out_valid\$[^ ]*  (/,/);$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
