# Drop the reset of the sweep done flag in the drain control
/^      sweep_done <= 1'b0;$/d
