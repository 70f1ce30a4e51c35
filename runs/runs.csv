run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement_regions,global placement (failed),,,,,,
repair_wide_nets,placement repair (stopped),,,,0.0997,,
first_placement,placement repair,2.049,0.000,0.005,0.0997,,3354910
leaf_anchor,placement repair,1.938,0.000,0.005,0.0997,,3364772
first_route,global route,-0.489,-0.489,-0.461,0,,3452366
antenna_first,global route,0.055,0.000,0.042,0,,
bank_pin_access,detailed route (stopped in round 11),,,,0,602,
scan_stitch,placement repair,1.936,0.000,0.005,,,3366697
first_signoff,GDS and whole sign-off,-0.860,-0.860,-3.202,0,547,3462864
trunk_route,ECO and GDS; timing and layout checks,0.204,0.000,-0.006,0,290,3465591
band_chip_blockage,detailed route trial (6 rounds),,,,,666,
bank_band,detailed route trial (10 rounds),,,,,0,
clean_signoff,GDS and whole sign-off from a clean checkout,1.375,0.000,-0.353,0,148,3464801
west_control,ECO timing round (stopped in the antenna round),0.486,0.000,-0.153,0,966,
band_route,global route hold repair (stopped),-0.445,-0.445,-0.330,,,
kit_eco_trial,kit-update ECO timing round (1768 router markers; antenna rounds stopped),0.904,0.000,-0.039,,1768,735298
fixed_outline,placement repair (fixed outline; S5/S6 RTL; SRAM input drivers),2.076,0.000,0.020,,,3379359
fixed_outline_groute,global route (stopped on the clock balance check: 1.93 ns at ss),,,,25,,
fixed_outline_rebalance,global route after the rebalance on tap nets (stopped: 1.117 ns at ss),,,,,,
binary_tree,global route (stopped in repair),0.121,0.000,-0.295,37,,3425002
tap_centre_cts,clock tree (taps at their leaf drivers' centre; group means 0.158 ns apart at ss),1.552,0.000,0.051,,,697997
tap_centre_groute,global route and repairs (group means 0.334 ns at ss; no congestion left),0.189,0.000,0.100,0,,719267
tap_centre_droute,detailed route (47 antenna nets),0.189,0.000,0.100,,0,719267
tap_centre_eco,ECO stage (0 antenna nets; 191 router markers left),0.649,0.000,0.101,,191,720193
tap_centre_signoff,partial signoff run on the final layout (slack and antenna pass),0.214,0.000,0.052,,,
table_group_cts,clock tree (group means 0.162 ns apart at ss),1.555,0.000,0.051,,,698007
table_group_groute,global route and repairs (group means 0.360 ns apart at ss; no congestion),0.299,0.000,0.150,0,,719793
table_group_droute,detailed route with three antenna rounds in the same session (0 antenna nets),0.299,0.000,0.150,,0,720829
table_group_eco,ECO stage on the extracted routes (nothing to change),0.467,0.000,0.097,,0,720829
table_group_signoff,whole signoff run on the final layout (FAIL: gatesim; open: clocks slew and electrical slew),0.103,0.000,0.115,,0,720829
table_group_kit,kit-update ECO: frozen layout timed with met1 to met4 capacitance +10% (stage crashed after its repair),-0.494,-1.709,0.121,,,720829
split_leaves_groute,global route after splitting the far-flung local clock nets,0.333,0.000,0.136,0,,720214
split_leaves_droute,detailed route (stopped at the first repair on corner extractions: EST-0104),,,,,0,
corner_repair_groute,global route with the ctl_clk root buffer,0.027,0.000,0.144,0,,720435
corner_repair_droute,detailed route and three corner extractions with two repair rounds in the same session,0.037,0.000,0.054,,0,
corner_repair_eco,ECO stage on the extracted routes (nothing to change),0.145,0.000,0.068,,0,721637
corner_repair_signoff,whole signoff run on the final layout (FAIL: electrical on two SRAM address pins),0.037,0.000,0.054,,0,721637
kit_eco_reroute,kit-update ECO on the table_group database with a full reroute (final stage stops on 47 slew pins),0.115,0.000,0.036,,0,
bank_phase,global route of the route7 tree with the bank row moved 0 to -4.08 um (no detailed route; 0 overflow from -1.36 um),,,,6 at 0 um,,
clean_r1,clean clone of 4c8e9f6; figures after the tree; stopped at global route (core_clk group means 0.624 ns apart at ss),1.655,0.000,0.056,,,
clean_r2_cts,clean clone of 29278bc: clock tree,1.650,0.000,0.051,,,699348
clean_r2_groute,global route and repair,0.424,0.000,-0.044,0,,718671
clean_r2_droute,detailed route with two antenna rounds and one corner repair round (corner extraction figures),0.545,0.000,0.066,,0,719610
clean_r2_eco_29278bc,ECO stage before its fix (19 hold buffers; stopped),0.543,0.000,0.104,,131,719840
clean_r2_eco,ECO stage at 4b1b5c5 on the corner extractions (nothing to change),0.545,0.000,0.066,,0,719610
clean_r2_signoff,whole signoff run on the frozen level (FAIL: port skew 0.854 ns at ss),0.545,0.000,0.064,,0,719610
main_tables_band,global route of the clean_r2 placement with 6fa8e28 (main build),0.495,0.000,0.087,0,,718340
kit_eco_regions_placed,kit-update ECO placement stage on the clean_r2 frozen database (frozen on updated rules: setup -0.032 ns),0.067,0.000,0.050,,,718323
kit_eco_regions_route,kit-update ECO full reroute and one repair round (corner extraction 2; then signal 11 in repair_timing),-0.182,,0.034,,0,
main_tables_band_droute,detailed route of the same with 6fa8e28 before its repair round (corner extraction; own port check +0.266 ns at ss),0.678,0.000,0.054,,0,
main_tables_band_droute_round1,repair round 1 of the same detailed route (stopped: DPL-0033 padding check on two conb_1 tie cells at bank 2),,,,,,
clean_r3,make signoff from a clean clone of 733fb02 (fanout trees pulled toward their drivers): stopped at groute on ctl_clk group spread 0.939 ns at ss,0.096,0.000,-0.151,,,719601
kit_eco_r3_route,kit-update ECO on the clean_r2 frozen database with buffer removal skipped: full reroute and three repair rounds (extraction 4),-0.064,,0.034,,0,718786
clean_r4,make signoff from a clean clone of cb14f28: SIGNOFF OPEN (30 passed; record open); all own checks pass; +0.064 ns at ss on the updated rules,0.676,0.000,0.050,0,0,719002
kit_eco_clean_r4_placed,kit-update ECO placement stage on the clean_r4 frozen database (frozen on updated rules: setup +0.064 ns),0.184,0.000,0.050,,,717930
kit_eco_clean_r4_route,kit-update ECO routing stage on the clean_r4 frozen database: full reroute and three repair rounds (extraction 4; stopped on 1 router marker),-0.073,,0.028,,1,
clean_r4_final,whole signoff run at 78fb848 on the clean_r4 layout after the --record run: SIGNOFF PASS (31 passed),0.676,0.000,0.050,0,0,719002
rel1,make signoff from a clean clone of 0588385 (release run): frozen level SIGNOFF PASS (31 passed) and every own check passed; --release run SIGNOFF PASS,0.676,0.000,0.050,0,0,719002
rel1_eco1,kit-update ECO of rel1's frozen database at 5a7af65: placement stage and full reroute; 6 slew misses after four extractions (split buffers moved to the far edge of a bank); stopped by hand,0.561,,0.028,,0,
rel1_eco2,kit-update ECO of rel1's frozen database at 41a63db: placement stage and full reroute; 0 slew misses at the second extraction,0.507,,0.027,,0,720691
rel1_eco2_release,signoff run --release on the rel1_eco2 database: SIGNOFF FAIL (29 passed; crossings: one entry missing from the ECO's configuration; electrical: 3 input ports without a buffer; record: one figure not recorded),0.507,0.000,0.029,0,0,720691
rel1_eco_ports,stage buffering the three ports on the routed rel1_eco2 database (withdrawn): router stopped on pin access four times and left 371 markers on the fifth try,,,,,371,
rel1_eco3,kit-update ECO of rel1's frozen database at b8f64bb (port-side delay cells to buf_2): 0 slew misses at the second extraction; whole --record run SIGNOFF PASS (31 passed); final DEF equal to rel2's,0.595,0.000,0.031,0,0,720769
rel2,make signoff from a clean clone of b8f64bb (release run): frozen level SIGNOFF PASS (31 passed) and ECO level SIGNOFF PASS (32 passed) with every own check of both; --release at f94693e SIGNOFF PASS,0.676,0.000,0.050,0,0,719002
rel2_eco,kit-update ECO of rel2 on the updated kit: make signoff SIGNOFF PASS (32 passed) and every own check; --release at f94693e SIGNOFF PASS (32 passed); 276 cells displaced of 58437,0.595,0.000,0.031,0,0,720769
rel3,make signoff from a clean clone of c3caddd on a new machine (release run of 1.1): frozen level SIGNOFF PASS (31 passed) and every own check; --release at f144d4d SIGNOFF PASS; figures equal to rel2's,0.676,0.000,0.050,0,0,719002
rel3_eco,kit-update ECO of rel3 on the updated kit: make signoff SIGNOFF PASS (32 passed) and every own check; --release at f144d4d SIGNOFF PASS (32 passed); 21081 of 54690 untouched nets rewired,0.595,0.000,0.031,0,0,720769
strap_ends,power and IR of rel3's databases with the supply fed only at the strap ends (not sign-off): frozen VDD 53.7 mV (2.98%); ECO VDD 54.0 mV (3.002%),,,,,,
kit_eco_local,trial of the ECO routing only the changed nets on rel3's frozen database (stopped): 8715 router markers after ten iterations; 15918 after the first iteration of the next start,,,,,8715,
grid_swap,the 6.4 um met5 grid laid on rel3's frozen and ECO databases (make grid-swap) and fed at the strap ends (not sign-off): VDD 18.2 mV (1.01%) frozen and 18.3 mV (1.02%) ECO; grid routing and DRC checks pass on the frozen one,,,,,0,
rel4,make signoff from a clean clone of db0d3f0 (release run of 1.2): frozen level SIGNOFF PASS (31 passed) and every own check; IR fed at the strap ends VDD 18.2 mV (1.01%),0.628,0.000,0.051,0,0,719032
rel4_eco,kit-update ECO of rel4 on the updated kit: make signoff SIGNOFF PASS (32 passed) and every own check; IR fed at the strap ends VDD 18.3 mV (1.02%); 21044 of 54705 untouched nets rewired,0.589,0.000,0.026,0,0,720719
rel4_repeat,make signoff from a clean clone of 94e6e5e on a replaced machine: both levels SIGNOFF PASS (31 and 32 passed) and every own check; both final DEFs equal rel4's (MD5); IR fed at the strap ends VDD 18.2 mV (1.01%) frozen and 18.3 mV (1.02%) ECO,0.628,0.000,0.051,0,0,719032
repair_groute,global route of the repaired RTL (stopped: core_clk group means spread 0.575 ns at ss after the taps were set once),,,,,,
retap,global route of the same placement with the taps set again after four group passes: core_clk group means spread 0.340 ns at ss (stopped in the repair after it),,,,,,
rel5,make signoff from a clean clone of c5c2207 (release run of 1.3): frozen level 30 passed and record failed on excepted_endpoints; whole run at e1aa0a1 after --record SIGNOFF PASS (31 passed); own port-register check fails (+0.447 ns against 0.380),0.684,0.000,0.062,0,0,724351
rel5_eco,kit-update ECO of rel5 on the updated kit: whole run at e1aa0a1 with --record SIGNOFF PASS (31 passed); own port-register check fails (+0.483 ns); 19944 of 54496 untouched nets rewired,0.665,0.000,0.052,0,0,724997
reroute_passes,global route of rel5's clock tree database with four and with six group passes a round: core_clk group means 0.340 / 0.167 ns at ss; port registers -0.168 to +0.269 / -0.137 to +0.243 ns from their mean on the global routes (stopped after the balancing),,,,,,
rel6,make signoff from a clean clone of a7655db (release run of 1.3 with six group passes a round): frozen level SIGNOFF PASS (31 passed with record); every own check passes (port registers +0.311 ns at ss against 0.380); ECO branch stopped in its routing stage on one router marker,0.610,0.000,0.055,0,0,725162
rel6_eco,kit-update ECO of rel6: routing stage keeps one met1 short (g_slice[2].u_lane/_2077_ to VSS) through afresh routings of the net and of its 22 neighbours and with -or_seed 7; no final database; not signed off,,,,,1,
rel7a,first pass of rel7 (make signoff from a clean clone of 0b89fdf): frozen level failed electrical (5 slew pins on one reset branch after the stage's farthest-point split; worst 1.269 ns) and clocks (one clock pin 151.55 ps at tt) besides the bench items of the older bench and record; every own check passed (port registers +0.289 ns),0.273,0.000,0.097,0,0,721922
eco_stage_trial,scratch trial of both repairs in the ECO stage's new router session on rel7a's routed database: the trunk was rerouted and its pins read 1.44 to 1.50 ns; setup -0.817 ns and hold -0.445 ns after the round (stopped),-0.817,,-0.445,,0,
rel7,make signoff from a clean clone of 0b89fdf continued at 75fbe8b from the detailed-route stage (release run of 1.4): frozen level SIGNOFF PASS in a whole run with --record (30 passed); every own check passes (port registers +0.286 ns at ss against 0.380),0.239,0.000,0.103,0,0,722836
rel7_eco,kit-update ECO of rel7 on the updated kit: whole run at 75fbe8b with --record SIGNOFF PASS (31 passed); every own check passes (port registers +0.250 ns); 0 router markers after the full routing; 20313 of 54620 untouched nets rewired,0.646,0.000,0.046,0,0,722603
