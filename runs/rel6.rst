Release run rel6 (release 1.3, port registers)
==============================================

Release 1.3 was first built in run ``rel5`` (record ``runs/rel5.rst``), which passed sign-off at both levels but left the own port-register check failing: six ``core_clk`` port registers under ``leaf_core_centre_west_1`` arrived up to 0.447 ns after the clock's mean at ss, over the 0.38 ns allowed. Run ``rel6`` rebuilds the block with one change of the flow, up to six group passes in each round of the clock balancing on the global routes (a7655db, record ``runs/reroute_passes.rst``). RTL, constraints, floorplan, grid, pins and macros are ``rel5``'s.

Run ``rel6`` is ``make signoff`` from a clean clone of a7655db with ``build/`` linked to an empty folder under ``/var/cache``, started at 06:16 on cores 0 to 14, 35 minutes into the session. The frozen block's GDS was written at 08:23 and its sign-off ended at 09:08. The ECO branch of ``make signoff`` was stopped in its routing stage (see ECO level below).

Frozen level
------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,059 cells (46,049 in sign-off's count)                   64 s
Placement              legalized; repair at ss, setup +1.686 ns, hold +0.013 ns    124 s,
                                                                                   833 s (repair)
Clock tree             setup +1.242, hold +0.051 ns with 67 hold buffers;          315 s
                       group means 0.183 ns apart at ss on placement
Global route           the second round of group passes ended at pass 11 with no   1,199 s
                       group to change; group means 0.167 ns apart at ss and
                       0.076 ns at ff after the balancing (0.173 and 0.095 ns
                       after the repairs); 0 overflow; setup +0.730 ns, hold
                       +0.129 ns; 318 hold buffers (0.44%)
Detailed route         0 markers; 92 antenna violations after the route, 0 after   4,811 s
                       the last round; extractions read 86, 3 and 0 slew or
                       capacitance misses; setup +0.610 ns at ss, hold +0.056 ns
                       at ff
ECO stage, fill, GDS   nothing to change                                           235 s
=====================  ==========================================================  ==========

The clock tree stage's database is byte for byte ``rel5``'s (the change acts only in the global-route stage), and the balancing's log equals that of session ``passes6`` in ``runs/reroute_passes.rst`` line for line.

The whole ``signoff run signoff/rubicon_sfp.toml`` of ``make signoff`` passed every check, ``record`` among them (every main figure within 2% of the rows that ``rel5`` wrote):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 685 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  lvs          11 of 11 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off's port items read:

.. code-block:: text

   port_skew/func/ss_100C_1v60/core_clk: 0.31094 ns (at most 0.5), u_regs/table_write_data[8]$_DFFE_PP_/CLK at 4.8, mean 4.489; 0 of 187 port registers over
   port_skew/func/tt_025C_1v80/core_clk: 0.19714 ns (at most 0.5), u_regs/table_write_data[8]$_DFFE_PP_/CLK at 2.721, mean 2.524; 0 of 187 port registers over
   port_skew/func/ff_n40C_1v95/core_clk: 0.13071 ns (at most 0.5), u_regs/table_write_data[8]$_DFFE_PP_/CLK at 1.812, mean 1.681; 0 of 187 port registers over

Own checks of ``make signoff`` on the frozen block, all passed:

.. code-block:: text

   scan_shift: PASS, 4 chains of 3228 3228 3228 3227 flops
   xcheck rtl: PASS
   xcheck layout: PASS
   hold_share: PASS hold buffers are 0.44% of the standard-cell area, limit under 8.0%
   utilization: PASS 47.42% computed; no limit is set after the first placement
   port_clocks: PASS core_clk slow: farthest port register +0.311 ns from the mean (u_regs/table_write_data[8]$_DFFE_PP_), 0 outside 0.380 ns
   port_clocks: PASS core_clk fast: farthest port register +0.131 ns from the mean (u_regs/table_write_data[8]$_DFFE_PP_), 0 outside 0.380 ns
   port_clocks: PASS ctl_clk slow: farthest port register +0.018 ns from the mean (u_regs/write_data_in[9]$_DFF_PN0_), 0 outside 0.500 ns
   port_clocks: PASS ctl_clk fast: farthest port register +0.021 ns from the mean (u_regs/write_data_in[9]$_DFF_PN0_), 0 outside 0.500 ns
   banned: PASS no instance of sky130_fd_sc_hd__probe_p_8, sky130_fd_sc_hd__probec_p_8, sky130_fd_sc_hd__lpflow_* among 588598
   strap feeds: PASS signoff/rubicon_sfp.feeds.toml matches the straps of 6_final.odb
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.404 mA (VDD east end at y 306.020)

``u_input/pin_gray[5]`` now arrives +0.265 ns and ``u_drain/credit[2]`` +0.251 ns after the mean at ss (+0.447 and +0.434 ns in ``rel5``). The latest port register is ``u_regs/table_write_data[8]``, the first flop of scan chain 1, at +0.311 ns (+0.317 ns in ``rel5``). The mean ``core_clk`` arrival at ss rose from 4.277 to 4.489 ns, since the other groups took the padding that brought them up to the latest one.

The leaf groups' means on the flow's extraction of the routes (the same rules as the own check) spread 0.490 ns at ss, from 4.293 ns at ``leaf_core_read2_1`` to 4.783 ns at ``leaf_core_centre_west_2``, and 0.153 ns at ff (0.620 and 0.190 ns in ``rel5``). The groups of the east half still come out earlier than those of the west half, as the global routes' estimate errs by region (``runs/reroute_passes.rst``).

=================================  ===================================  ===================================
Frozen figure                      ``rel5``                             ``rel6``
=================================  ===================================  ===================================
Setup at ss / tt / ff, func        +0.684 / +3.598 / +4.270 ns          +0.610 / +3.703 / +4.355 ns
Hold at ss / tt / ff               +0.270 / +0.162 / +0.062 ns          +0.278 / +0.153 / +0.055 ns
Setup at ss, met1-met4 C +10%      +0.244 ns                            +0.165 ns
core_clk mean insertion, ss        4.277 ns                             4.489 ns
Port registers from the mean, ss   0.447 ns                             0.311 ns
Port registers from the mean, ff   0.138 ns                             0.131 ns
clock_skew_ns                      1.150 ns                             0.938 ns
Clock-pin slew at tt               103.3 ps                             105.9 ps
Hold buffers                       301 (0.42%)                          318 (0.44%)
Cells synthesized / placed         46,049 / 58,305                      46,049 / 58,447
Utilization                        47.41%                               47.42%
Wire length                        3.721 m                              3.732 m
IR drop VDD / VSS                  18.2 / 17.4 mV                       18.2 / 17.4 mV
Largest strap-end current          4.402 mA                             4.404 mA
Power at tt                        169.7 mW (33.8 mW clock)             169.8 mW (34.0 mW clock)
Scan chains                        3,228 / 3,228 / 3,228 / 3,227        3,228 / 3,228 / 3,228 / 3,227
=================================  ===================================  ===================================

Setup at ss with met1 to met4 capacitance raised by 10% is the ECO's first stage, which times the frozen database on the updated rules. Power, IR drop and SRAM paths rest on the SRAMs' typical-only views and are estimates. The final DEF's MD5 sum is ecef3d2e903291b36059f9c0025b045f, and the routed picture is committed as ``runs/rubicon_sfp_route.png``.

``signoff run signoff/rubicon_sfp.toml --release`` on the same databases, from 09:25 to 10:05 in a second clone of a20c1a9 (the pending row removed; flow inputs equal to a7655db's) whose ``build/`` links to ``rel6``'s, gave the same verdict with the release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2512 s
   PASS  faults       1 of 1 items passed, 81 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

ECO level
---------

The ECO branch of ``make signoff`` started at 08:23 on the frozen final database: the kit update, the placement stage and the routing stage. The placement stage times the frozen database on the updated rules at +0.165 ns (+0.244 ns in ``rel5``) and removes more delay cells than in ``rel5``, since the frozen block has more:

.. code-block:: text

   timing: kit_frozen setup WNS 0.165 ns, TNS 0.000 ns at slow; hold WNS 0.071 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 300 data delay cells, 80 drive-1 clock cells, 0 mux4
   kit_eco: 237 data delay cells removed, 63 at ports swapped to buf_2
   kit_eco: 31 clkinv_1 -> inv_1
   kit_eco: 49 clkbuf_1 -> buf_1
   eco_route: split 111 nets with slew over 0.85 ns by 208 sky130_fd_sc_hd__buf_8
   timing: kit_placed setup WNS 0.734 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast

The routing stage, which routes every signal net afresh on the placement stage's global routes, left one router marker after its first routing, and routing that marker's net afresh twice left it in place:

.. code-block:: text

   eco_route: wires of 53905 nets cleared, routing every signal net
   eco_route: 1 router markers after full, 24 min
   eco_route: 1 nets of the markers routed afresh: {g_slice\[2\].u_lane/_2077_}
   eco_route: 1 router markers after full, 31 min
   eco_route: 1 nets of the markers routed afresh: {g_slice\[2\].u_lane/_2077_}
   eco_route: 1 router markers after full, 38 min
   eco_route: 40 antenna violations after full

.. code-block:: text

   violation type: Short
           srcs: net:g_slice\[2\].u_lane/_2077_ net:VSS
           bbox = (1738.0400, 1104.0800) - (1738.1800, 1104.5600) on Layer met1

The short is a met1 shape of the net across the VSS rail between rows 401 and 402, beside pin ``A`` of the frozen ``nand4_1`` ``g_slice[2].u_lane/_3219_``, in the filler space east of it. The cells within 15 um of the marker are the same cells, with the same masters and places, in the frozen and the ECO's placed database, the net's pins are not among the 650 that the ECO changed, and the frozen block routes the same connection on met2 (``met1 ( 1737650 1105510 ) ( 1739030 * )``, then met2 down at x = 1739.03 um). The marker comes from the new router session, not from an ECO edit beside it.

The branch was stopped at 09:22. 532b758 then routed afresh, the second time a marker stays, the nets of every cell within 5 um of it as well (22 more nets here), and the ECO was rerun from its placement stage in the same checkout from 09:27 (the placement stage gave the same figures). The short came back in the same place after that routing too (43 min into the stage), so 654c59f took the change back. A scratch session on a copy of the ECO's placed database, with the stage's script and ``-or_seed 7`` added to every ``detailed_route``, left the same short in the same box after its first routing (30 min) and was stopped. The marker does not hang on the router's rip-up order. Not tried: keeping the frozen wires of the marker's net, whose pins the ECO does not change (for example by ``read_def -incremental`` from the frozen DEF before the last routing), and the router's pin-access options. The rerun of the routing stage was still in its antenna rounds, with the marker, when this record was written.

The ECO level of ``rel6`` is therefore not signed off. The last signed-off ECO is ``rel5``'s, built on ``rel5``'s frozen block (``runs/rel5.rst``).

Frozen wire trial
-----------------

A later scratch session took the routing stage's saved database with the marker (``5_3_kit_eco.odb`` of the rerun, after its second antenna round), rebuilt the marker net's wire from the frozen DEF's entry (62 segments and vias; the database wrote it back equal to that entry) and ran one ``detailed_route`` with the stage's settings at 4 threads. The router met 163 violations in its first iteration, where the frozen wire crossed the ECO's new routes, and ended with none:

.. code-block:: text

   restore: g_slice\[2\].u_lane/_2077_ rebuilt from 62 frozen segments
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   restore: 0 router markers

abc4487 puts this into the routing stage: a marker that stands after two fresh routings of its nets gets those nets' frozen wires, where their pins equal the frozen block's, and one more routing. A second scratch session, which ran the stage's new routing procedure at 6 threads on the same saved database without any edit, also ended with no marker (125 violations in the new session's first iteration, 0 in its fourth), so that session never reached the frozen-wire step: a new router session on the finished routes cleared the short as well. The frozen-wire step itself is checked only by the first session and by a unit session that rebuilt the net and wrote back the frozen entry.
