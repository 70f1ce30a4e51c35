# Drop the reset of the output valid flag in every bank
/^      out_valid <= 1'b0;$/d
