Release run rel7 (release 1.4, frame handling)
==============================================

Release 1.4 mends three faults of the input stage (0b89fdf): stray pixels before an early frame start while the frame waits for a row that the vector unit can no longer take hung the block, a core reset with the pixel input two frames ahead paired every later frame with another frame's vectors, and a frame start in the cycle after the first frame start after a reset lost its frame flag. The bench cases for them are f6590a5's. Run ``rel7`` rebuilds the block with these mends and makes its kit-update ECO.

Run ``rel7`` began as ``make signoff`` from a clean clone of 0b89fdf with ``build/`` linked to an empty folder under ``/var/cache``, started at 12:14 on cores 0 to 7, 5 minutes into the session. Before its detailed-route stage ended, the checkout was fast-forwarded to abc4487, which changes only the ECO's routing stage (flow/eco_route.tcl and its inputs in mk/kit.mk), so the frozen stages ran 0b89fdf's flow. Its first pass is recorded below as ``rel7a``. The frozen sign-off of that pass failed on two layout items, and the checkout was then fast-forwarded to 75fbe8b, whose detailed-route stage repairs both. The stages up to the global route were kept (their inputs are the same at both commits, and the stage runner compares content), and the run went on from the detailed-route stage at 15:07.

First pass (rel7a)
------------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,092 cells                                                55 s
Placement              legalized; repair at ss, setup +1.829 ns, hold +0.032 ns    117 s,
                                                                                   726 s (repair)
Clock tree             setup +1.399, hold +0.050 ns with 84 hold buffers           325 s
Global route           group means 0.256 ns apart at ss and 0.109 ns at ff after   1,176 s
                       the balancing; 0 overflow; setup +0.471 ns, hold +0.144 ns;
                       340 hold buffers (0.47%)
Detailed route         0 markers; 79 antenna violations after the route, 0 after   4,440 s
                       the second round; extractions read 25, 4 and 5 slew misses;
                       setup +0.273 ns at ss, hold +0.097 ns at ff
=====================  ==========================================================  ==========

The whole ``signoff run`` of that pass (at abc4487, whose bench is 0b89fdf's and predates f6590a5) failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the ``frame_edges`` case that f6590a5 repairs, ``record`` on the new setup slack (+0.273 against +0.684 ns recorded), and two layout items:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 505 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst slew_split_2_15357/A 1.269 ns (at most 1), reset_n_buffer_0_118/A 1.196 ns (at most 1)
   FAIL  clocks       14 of 16 items passed, 664 s
           fail slew/func/tt_025C_1v80: 151.55 ps (at most 150), g_slice[5].u_bank/read_address[3]$_DFF_PN0_/CLK; 1 of 12920 pins over

Every own check passed on it: scan shift through the four chains (3,228, 3,228, 3,228, 3,227 flops), the reset check on the RTL and the final netlist, hold buffers 0.47%, utilization 47.38%, port registers at most +0.289 ns from the ``core_clk`` mean at ss (``u_vector/pin_data[0]``), +0.097 ns at ff, ``ctl_clk`` within 0.033 ns, no ``lpflow`` cell, strap feeds and strap-end currents (largest 4.412 mA).

The five slow pins are on one reset branch, ``reset_n_branch_1_400``: a ``clkbuf_16`` at (1882, 626) um drives 14 loads, ten within 320 um west and north of it and four 450 um east. Its second extraction read those four at 1.01 to 1.02 ns. The stage's split then put one buffer at the point of the net's route farthest from the driver and the slow pin, (2235, 247) um, and moved two loads to it. After that round the four east loads read 1.14 to 1.20 ns and the new buffer's own input 1.27 ns, and the stage had used its three extractions. The slow clock pin is on the leaf net ``clknet_2_0_0_clknet_leaf_core_east_0``: a ``clkbuf_16`` drives 8 registers spread over 228 um (half perimeter) with 143 fF, 239 ps at ss and 151.55 ps at tt.

The ECO branch of that pass was stopped a minute into its placement stage, since the frozen database had to change.

A scratch trial repaired both in the ECO stage instead, which runs in a new router session on the saved database (a clone of the slow leaf's driver for its two farthest registers, and the kit update's split by load regions, 45 ``buf_8`` on 17 nets). The router of that session rerouted the clock trunk's wide nets, and its extraction read ``pad_tap_core_read1_1/A`` at 1.50 ns and ``tap_core_centre_west/A`` at 1.44 ns, setup -0.817 ns and hold -0.445 ns. The trial was stopped, and the ECO stage stayed as it was.

75fbe8b moves both repairs into the detailed-route stage, whose repairs are routed in the session that routed the trunk: slow nets are split by load regions as in the kit update's routing stage, a register clock pin over 0.225 ns at ss gives the farther half of its leaf net's registers a copy of the leaf driver on the same input net, and the stage takes up to four extractions.

Frozen level
------------

The detailed-route stage of 75fbe8b ran from 15:07 to 15:45 (2,307 s; its first routing equals the first pass's, with 0 markers and the same 2,770 diodes). One repair round cleared everything on its second extraction:

.. code-block:: text

   route: corner extraction: 25 slew, capacitance or fanout misses, 1 clock pins over 0.225 ns, setup -0.034 ns, hold 0.097 ns
   route: clock net clknet_2_0_0_clknet_leaf_core_east_0: 2 of its 8 sinks moved to clock_clone_0 (sky130_fd_sc_hd__clkbuf_16) at (4354.6, 260.1) um
   route: repair round 1: 70 new or resized cells, 97 nets to reroute
   route: 0 DRC violations and 0 antenna violations after antenna round 1
   route: corner extraction: 0 slew, capacitance or fanout misses, 0 clock pins over 0.225 ns, setup 0.239 ns, hold 0.098 ns
   eco: nothing to change

The GDS was written at 15:51. ``signoff run signoff/rubicon_sfp.toml --record`` on it, at 75fbe8b, passed every check and wrote the frozen rows of ``runs/signoff.csv`` (the first pass had failed ``record`` on its setup slack, +0.273 against +0.684 ns recorded by ``rel5``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1489 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rubicon_sfp: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks on the frozen block, all passed:

.. code-block:: text

   scan_shift: PASS, 4 chains of 3230 3230 3230 3229 flops
   xcheck rtl: PASS
   xcheck layout: PASS
   hold_share: PASS hold buffers are 0.47% of the standard-cell area, limit under 8.0%
   utilization: PASS 47.39% computed; no limit is set after the first placement
   port_clocks: PASS core_clk slow: farthest port register +0.286 ns from the mean (u_vector/pin_data[0]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS core_clk fast: farthest port register +0.096 ns from the mean (u_vector/pin_data[0]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS ctl_clk slow: farthest port register +0.033 ns from the mean (u_regs/offset[11]$_DFFE_PN0P_), 0 outside 0.500 ns
   port_clocks: PASS ctl_clk fast: farthest port register +0.021 ns from the mean (u_regs/reg_rdata[22]$_DFFE_PN0P_), 0 outside 0.500 ns
   banned: PASS no instance of sky130_fd_sc_hd__probe_p_8, sky130_fd_sc_hd__probec_p_8, sky130_fd_sc_hd__lpflow_* among 589047
   strap feeds: PASS signoff/rubicon_sfp.feeds.toml matches the straps of 6_final.odb
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.413 mA (VDD east end at y 306.020)

=================================  ===================================  ===================================
Frozen figure                      ``rel6``                             ``rel7``
=================================  ===================================  ===================================
Setup at ss / tt / ff, func        +0.610 / +3.703 / +4.355 ns          +0.239 / +3.530 / +4.227 ns
Hold at ss / tt / ff               +0.278 / +0.153 / +0.055 ns          +0.513 / +0.218 / +0.103 ns
Setup at ss, met1-met4 C +10%      +0.165 ns                            -0.406 ns
core_clk mean insertion, ss        4.489 ns                             4.395 ns
Port registers from the mean, ss   0.311 ns                             0.286 ns
Port registers from the mean, ff   0.131 ns                             0.096 ns
clock_skew_ns                      0.938 ns                             1.363 ns
Clock-pin slew at tt               105.9 ps                             119.7 ps
Hold buffers                       318 (0.44%)                          340 (0.47%)
Cells synthesized / placed         46,049 / 58,447                      46,092 / 58,454
Utilization                        47.42%                               47.39%
Wire length                        3.732 m                              3.686 m
IR drop VDD / VSS                  18.2 / 17.4 mV                       18.2 / 17.5 mV
Largest strap-end current          4.404 mA                             4.413 mA
Power at tt                        169.8 mW (34.0 mW clock)             170.4 mW (34.7 mW clock)
Scan chains                        3,228 / 3,228 / 3,228 / 3,227        3,230 / 3,230 / 3,230 / 3,229
=================================  ===================================  ===================================

The leaf groups' means on the corner extractions of the own port-register check spread 0.412 ns at ss, from 4.185 ns at ``leaf_core_west_2`` to 4.597 ns at ``leaf_core_centre_west_1``, and 0.130 ns at ff (0.490 and 0.153 ns in ``rel6``), against 0.256 and 0.109 ns on the global routes after the balancing.

Setup at ss with met1 to met4 capacitance raised by 10% is the ECO's first stage, which times the frozen database on the updated rules. Power, IR drop and SRAM paths rest on the SRAMs' typical-only views and are estimates. The final DEF's MD5 sum is dff50d42f4572ed5df852f7dc187ccb8, and the routed picture is committed as ``runs/rubicon_sfp_route.png``.

ECO level
---------

The ECO branch started on the frozen final database at 15:51 on cores 8 to 13, with the routing stage of abc4487. Its placement stage:

.. code-block:: text

   timing: kit_frozen setup WNS -0.406 ns, TNS -0.406 ns at slow; hold WNS 0.105 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 327 data delay cells, 68 drive-1 clock cells, 0 mux4
   kit_eco: 263 data delay cells removed, 64 at ports swapped to buf_2
   kit_eco: 27 clkinv_1 -> inv_1
   kit_eco: 41 clkbuf_1 -> buf_1
   kit_eco: 2 loads moved onto earlier nets of their repeater chains (4 nets changed)
   timing: kit_retapped setup WNS 0.958 ns, TNS 0.000 ns at slow; hold WNS -0.129 ns, TNS -0.763 ns at fast
   timing: kit_placed setup WNS 0.977 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast

Its routing stage routed every signal net afresh with no router marker, so the frozen-wire step of abc4487 was not used:

.. code-block:: text

   eco_route: wires of 54043 nets cleared, routing every signal net
   eco_route: 0 router markers after full, 17 min
   eco_route: 26 antenna violations after full
   eco_route: 0 router markers and 0 antenna violations after antenna round 1 of full
   eco_route: extraction 1: 2 slew, capacitance or fanout misses, setup 0.646 ns at slow, hold 0.038 ns at fast, 0 markers, 0 antenna violations
   eco_route: repair round 1: 6 new or resized cells, 10 nets to reroute
   eco_route: 0 router markers after round1, 33 min
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup 0.646 ns at slow, hold 0.038 ns at fast, 0 markers, 0 antenna violations
   eco_route: done in 40 min
   kit_final: setup WNS 0.646 ns at slow, hold WNS 0.038 ns at fast, 0 electrical misses, 0 antenna violations

``signoff run signoff/rubicon_sfp_eco.toml --record`` on the ECO's databases, at 75fbe8b, passed every check and wrote the ECO's rows of ``runs/signoff.csv`` (``eco_cells_displaced`` moves from 226 in ``rel5`` to 264):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 383 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  clocks       16 of 16 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rubicon_sfp-eco: 31 passed; not applicable: rebuilt, levels, record

Its own checks (``make eco-checks``), all passed:

.. code-block:: text

   banned: PASS no instance of sky130_fd_sc_hd__dlygate*, sky130_fd_sc_hd__dlymetal*, sky130_fd_sc_hd__clkdlybuf*, sky130_fd_sc_hd__mux4_*, sky130_fd_sc_hd__clkbuf_1, sky130_fd_sc_hd__clkinv_1, sky130_fd_sc_hd__lpflow_clkbufkapwr_1, sky130_fd_sc_hd__lpflow_clkinvkapwr_1 among 589059
   fixed_layout: PASS macros, pins, outline and supply wiring equal the frozen database's
   hold_share: PASS hold buffers are 0.10% of the standard-cell area, limit under 8.0%
   scan_shift: PASS, 4 chains of 3230 3230 3230 3229 flops
   xcheck layout: PASS
   port_clocks: PASS core_clk slow: farthest port register +0.250 ns from the mean (u_vector/pin_data[0]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS core_clk fast: farthest port register +0.086 ns from the mean (u_vector/pin_data[0]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS ctl_clk slow: farthest port register +0.044 ns from the mean (u_regs/offset[11]$_DFFE_PN0P_), 0 outside 0.500 ns
   port_clocks: PASS ctl_clk fast: farthest port register +0.019 ns from the mean (u_regs/reg_rdata[22]$_DFFE_PN0P_), 0 outside 0.500 ns
   strap feeds: PASS signoff/rubicon_sfp.feeds.toml matches the straps of 6_final.odb
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.436 mA (VDD east end at y 306.020)

=================================  ===================================  ===================================
ECO figure                         ``rel5`` (on ``rel5``'s block)       ``rel7``
=================================  ===================================  ===================================
Setup at ss / tt / ff, func        +0.665 / +3.553 / +4.236 ns          +0.646 / +3.574 / +4.244 ns
Hold at ss / tt / ff               +0.280 / +0.112 / +0.052 ns          +0.282 / +0.107 / +0.046 ns
Port registers from the mean, ss   0.483 ns (own check failed)          0.250 ns
clock_skew_ns                      1.189 ns                             1.404 ns
Clock-pin slew at tt               108.2 ps                             120.8 ps
Hold buffers                       121 (0.09%)                          130 (0.10%)
Frozen cells in place              58,079 of 58,305 (99.61%)            58,190 of 58,454 (99.55%)
IR drop VDD / VSS                  18.3 / 17.5 mV                       18.4 / 17.6 mV
Power at tt                        171.0 mW                             171.7 mW
Untouched nets rewired             19,944 of 54,496 (36.60%)            20,313 of 54,620 (37.19%)
=================================  ===================================  ===================================

The ECO's routing stage routed every signal net afresh and left no marker, so the frozen-wire step of abc4487 never ran here. The rewired count is ``make eco-rerouted`` on the two final DEFs. Power, IR drop and SRAM paths are estimates on the SRAMs' typical-only views.

Hand-off views
--------------

``make handoff`` (11 minutes) and ``make handoff-eco`` (10 minutes) rebuilt the views of both levels; both pin tables equal ``doc/integration_pins.rst`` byte for byte. The timing models' own sessions, without the ports' driving cells:

.. code-block:: text

   frozen: worst slack at ss_100C_1v60, setup 0.252 ns, hold 0.494 ns
   frozen: worst slack at tt_025C_1v80, setup 3.512 ns, hold 0.182 ns
   frozen: worst slack at ff_n40C_1v95, setup 4.217 ns, hold 0.083 ns
   eco:    worst slack at ss_100C_1v60, setup 0.646 ns, hold 0.027 ns
   eco:    worst slack at tt_025C_1v80, setup 3.556 ns, hold -0.019 ns
   eco:    worst slack at ff_n40C_1v95, setup 4.234 ns, hold -0.037 ns

The ECO's worst hold path at ff runs from ``pix_gray[3]`` into ``u_input/pin_gray[3]`` with an ideal edge at the port; sign-off, with the specification's driving cell, reads +0.046 ns there at worst.

Release bars
------------

``signoff run --release`` on the same databases, at 9a8e0a8 in the run's own checkout (flow inputs equal to 75fbe8b's, and ``runs/signoff.csv`` holding the rows of the two ``--record`` runs), from 17:19 to 17:52 with four jobs for each level side by side, gave both levels the verdict with the release bars and ``record`` compared:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1647 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  drc          3 of 3 items passed, 1601 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels

The first pass's frozen sign-off ran the older bench (0b89fdf's), so its bench items failed on the case that f6590a5 repairs; the second pass and the release runs ran f6590a5's bench.
