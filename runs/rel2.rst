Release run rel2
================

Run ``rel2`` is the release run of 1.0: ``make signoff`` from a clean clone of b8f64bb with ``build/`` linked to an empty folder under ``/var/cache``, started at 19:30 on 8 cores (``taskset -c 0-7``), in the first minute of a session.

At 21:40, after the frozen level's sign-off in ``make signoff`` had ended and while the ECO's routing stage ran, the clone was moved to f94693e (``git pull``). That changed the ECO's own-check list (e4b2907: the scan shift, the reset check and the port-register check on the ECO database too) and the ECO's rows of ``runs/signoff.csv`` (f94693e); no file of either level's flow, RTL, bench, constraints or sign-off configuration changed. The ECO branch of ``make signoff`` ran its own checks with that list.

Frozen level
------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,275 cells                                                 42 s
Placement              legalized; repair at ss, setup +1.904 ns                    66 s,
                                                                                   430 s (repair)
Clock tree             setup +1.652, hold +0.051 ns with 76 hold buffers            202 s
Global route           0 overflow; setup +0.495 ns, hold +0.087 ns;                 723 s
                       356 hold buffers (0.49%)
Detailed route         setup +0.676 ns at ss, hold +0.052 ns at ff, 0 markers      2,724 s
ECO stage, fill, GDS   nothing to change                                           202 s
=====================  ==========================================================  ==========

From the empty folder to GDS took 74 minutes, every stage with the figures of runs ``clean_r4`` and ``rel1`` to the last digit, and the final DEF equal byte for byte to ``rel1``'s: the frozen flow repeats exactly at 8 threads. The routed picture came out equal to the committed ``runs/rubicon_sfp_route.png`` byte for byte.

The whole ``signoff run signoff/rubicon_sfp.toml`` of ``make signoff`` (``build/signoff``, 8 jobs, beside the ECO's placement and routing stages) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  lvs          11 of 11 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 2444 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks in the same ``make signoff`` all passed: the scan shift through all four chains (3,225, 3,224, 3,224 and 3,224 flops, 256 bits each after exactly the chain's length), the reset check on the RTL and on the final netlist, hold buffers 0.49% of the standard-cell area, utilization 47.34%, and the port registers (core_clk +0.264 ns at ss and +0.105 ns at ff from the mean, 0.380 ns allowed; ctl_clk within 0.017 ns, 0.500 ns allowed).

Then, in the same clone at f94693e, ``signoff run signoff/rubicon_sfp.toml --release -j 7 --out build/signoff_release`` (21:40 to 22:14, on the other seven cores) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 600 s
   PASS  lvs          11 of 11 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.19e+05 wire_length_um=3.7071e+06 power_mw=169.98 period_ns=12.66 setup_slack_ns=0.67621 hold_slack_ns=0.050037 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

==================================  ================================================
Figure                              ``rel2`` frozen level, ``--release`` report
==================================  ================================================
Setup WNS, func                     +0.676 ns ss, +3.574 ns tt, +4.247 ns ff
Setup WNS, shift                    +10.733 ns ss, +11.575 ns tt, +11.963 ns ff
Hold WNS, func and shift            +0.208 ns ss, +0.113 ns tt, +0.050 ns ff
core_clk insertion (mean)           4.418 ns ss, 2.486 ns tt, 1.657 ns ff
ctl_clk insertion (mean)            1.929 ns ss, 1.072 ns tt, 0.718 ns ff
Clock-pin slew at tt                108.5 ps
Port skew                           0.264 ns
Power on the workload at tt         170.0 mW, 34.3 mW of it in the clock, 93.4 mW in the macros (estimate)
IR drop                             VDD 1.44 mV (0.080%), VSS 1.50 mV (0.083%) (estimate)
Cells                               46,275 synthesized, 58,437 placed
Utilization                         47.34%
Wire                                3,707,105 um
==================================  ================================================

Every figure equals that of ``rel1``'s ``--release`` run.

ECO level
---------

The ECO branch of ``make signoff`` (``make eco-signoff``, log ``build/eco_signoff.log``) started at 20:43 on the frozen final database. Its placement stage (8.5 minutes):

.. code-block:: text

   kit_update: sky130_fd_sc_hd__dlygate*: 3 cells: sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
   kit_update: sky130_fd_sc_hd__dlymetal*: 3 cells: sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
   kit_update: sky130_fd_sc_hd__clkdlybuf*: 8 cells: sky130_fd_sc_hd__clkdlybuf4s15_1 ... sky130_fd_sc_hd__clkdlybuf4s50_2
   kit_update: sky130_fd_sc_hd__mux4_*: 3 cells: sky130_fd_sc_hd__mux4_1 sky130_fd_sc_hd__mux4_2 sky130_fd_sc_hd__mux4_4
   kit_update: sky130_fd_sc_hd__clkbuf_1: 1 cells: sky130_fd_sc_hd__clkbuf_1
   kit_update: sky130_fd_sc_hd__clkinv_1: 1 cells: sky130_fd_sc_hd__clkinv_1
   timing: kit_frozen setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS 0.052 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 335 data delay cells, 76 drive-1 clock cells, 0 mux4
   kit_eco: 273 data delay cells removed, 62 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   timing: kit_replaced setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS -0.064 ns, TNS -0.460 ns at fast
   kit_eco: 2 loads moved onto earlier nets of their repeater chains (4 nets changed)
   timing: kit_retapped setup WNS 0.495 ns, TNS 0.000 ns at slow; hold WNS -0.064 ns, TNS -0.460 ns at fast
   kit_eco: 462 new or resized cells
   timing: kit_placed setup WNS 0.627 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   cells: kit_placed 58488 standard cells, 720273 um2; 138 hold buffers, 757 um2 (0.11%)

The frozen database, timed on the updated kit (``kit_frozen``), keeps +0.064 ns of setup at ss. The 62 delay cells that touch a port (5e28193) became ``buf_2`` cells, so each input port keeps a buffer; the hold-buffer count of 138 takes them in. The routing stage (76 minutes) routed every signal net with 0 markers and then:

.. code-block:: text

   eco_route: 0 router markers and 1 antenna violations after antenna round 3 of full
   eco_route: extraction 1: 26 slew, capacitance or fanout misses, setup 0.094 ns at slow, hold 0.033 ns at fast, 0 markers, 1 antenna violations
   eco_route: split 17 nets with slew over 0.9 ns by 17 sky130_fd_sc_hd__buf_8
   eco_route: repair round 1: 17 new or resized cells, 34 nets to reroute
   eco_route: 0 router markers and 0 antenna violations after antenna round 1 of round1
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup 0.595 ns at slow, hold 0.032 ns at fast, 0 markers, 0 antenna violations
   kit_final: setup WNS 0.595 ns at slow, hold WNS 0.032 ns at fast, 0 electrical misses, 0 antenna violations
   kit_final: cells: 437 added, 273 removed, 138 resized, 3 moved; 58161 of 58437 frozen standard cells (99.53%) keep their place
   kit_final: PASS

The ECO's GDS was written at 22:10. The flow's count of added cells (437) takes in the 96 antenna diodes that the routing stage's antenna rounds added (2,695 diodes in the ECO database, 2,599 in the frozen one); sign-off's ``frozen`` check counts 341 added cells without them. The ECO's layout picture is ``runs/rubicon_sfp_eco.png``, drawn by ``flow/kit_final.tcl`` in this run.

The same ECO, run earlier in this session from ``rel1``'s frozen database (whose DEF equals ``rel2``'s) in the clone of ``rel1`` at b8f64bb on the other seven cores (19:32 to 20:54), gave the same figures at every stage and a final DEF equal to ``rel2``'s byte for byte. On that database, ``signoff run signoff/rubicon_sfp_eco.toml --record -j 7`` (20:55 to 21:39, every check) gave SIGNOFF PASS with 31 checks passed (``record`` not applicable in a ``--record`` run) and wrote the ECO's rows of ``runs/signoff.csv``, ``eco_cells_displaced`` among them (committed in f94693e).

The ECO branch's own sign-off (``signoff run signoff/rubicon_sfp_eco.toml -j 8 --out build/signoff_eco``, 22:10 to 22:45; the clone then held f94693e's record) and its own checks gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 306 s
   PASS  slack        45 of 45 items passed, 495 s
   PASS  lvs          11 of 11 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels
   banned: PASS no instance of sky130_fd_sc_hd__dlygate*, sky130_fd_sc_hd__dlymetal*, sky130_fd_sc_hd__clkdlybuf*, sky130_fd_sc_hd__mux4_*, sky130_fd_sc_hd__clkbuf_1, sky130_fd_sc_hd__clkinv_1 among 589248
   fixed_layout: PASS macros, pins, outline and supply wiring equal the frozen database's
   hold_share: PASS hold buffers are 0.11% of the standard-cell area, limit under 8.0%
   scan_shift: PASS, 4 chains of 3225 3224 3224 3224 flops
   xcheck layout: PASS
   port_clocks: PASS core_clk slow: farthest port register +0.263 ns from the mean (u_regs/work_offset[4]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS core_clk fast: farthest port register +0.107 ns from the mean (u_regs/work_offset[4]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS ctl_clk slow: farthest port register +0.013 ns from the mean (u_regs/write_data_in[6]$_DFF_PN0_), 0 outside 0.500 ns
   port_clocks: PASS ctl_clk fast: farthest port register +0.018 ns from the mean (u_regs/write_data_in[10]$_DFF_PN0_), 0 outside 0.500 ns

``make signoff`` ended at 22:55 with no failure.

Then, in ``rel2``'s clone at f94693e, ``signoff run signoff/rubicon_sfp_eco.toml --release -j 7 --out build/signoff_eco_release`` (22:21 to 22:56, beside the ECO branch's own sign-off) gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 164 s
   PASS  frozen       4 of 4 items passed, 348 s
   PASS  electrical   19 of 19 items passed, 547 s
   PASS  slack        45 of 45 items passed, 560 s
   PASS  corners      17 of 17 items passed, 567 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  lvs          11 of 11 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.2077e+05 wire_length_um=3.6764e+06 power_mw=171.34 period_ns=12.66 setup_slack_ns=0.59498 hold_slack_ns=0.030786 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495 eco_cells_displaced=276
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels

All 32 checks passed; the figures equal those of the ``--record`` run on ``rel1``'s copy of the ECO.

==================================  ================================================
Figure                              ``rel2`` ECO level, ``--release`` report
==================================  ================================================
Setup WNS, func                     +0.595 ns ss, +3.617 ns tt, +4.264 ns ff
Setup WNS, shift                    +10.547 ns ss, +11.474 ns tt, +11.900 ns ff
Hold WNS, func                      +0.253 ns ss, +0.090 ns tt, +0.031 ns ff
Hold WNS, shift                     +0.256 ns ss, +0.090 ns tt, +0.031 ns ff
core_clk insertion (mean)           4.568 ns ss, 2.570 ns tt, 1.711 ns ff
ctl_clk insertion (mean)            1.968 ns ss, 1.095 ns tt, 0.732 ns ff
Clock-pin slew at tt                113.7 ps
Port skew                           0.263 ns
Power on the workload at tt         171.3 mW, 34.9 mW of it in the clock, 93.4 mW in the macros (estimate)
IR drop                             VDD 1.51 mV (0.084%), VSS 1.52 mV (0.084%) (estimate)
Cells against the frozen database   341 added, 273 removed, 138 resized, 3 moved; 276 displaced (goal at most 5,843)
Standard cells                      58,601 placed, 720,769 um2, utilization 47.36%
Wire                                3,676,369 um; 22,160 nets rerouted
==================================  ================================================

The ECO replaced the banned instances of the frozen database as follows: the 335 ``dlygate4sd3_1`` hold cells (273 removed, 62 that touch a port turned into ``buf_2``), with hold redone by ``repair_timing`` with every banned cell don't-use; 44 ``clkinv_1`` swapped to ``inv_1`` and 32 ``clkbuf_1`` to ``buf_1``. The frozen database held no ``mux4``, no other delay cell and no clock pad.

Hand-off views
--------------

``make handoff`` in the same clone at f94693e (22:32 to 22:38) built every view of the frozen block in ``build/handoff/frozen``: GDS, abstract LEF, netlists with and without supply pins, SPEF and timing model at ss, tt and ff, the SDC of both modes and the pin list; its pin table equals the committed ``doc/integration_pins.rst`` byte for byte. ``make handoff-eco`` (22:47 to 22:52) built the same views of the ECO in ``build/handoff/eco``, with the updated kit's Liberty and rules. The timing models' own sessions (one corner a session, without the ports' driving cells) read:

.. code-block:: text

   frozen: handoff: worst slack at ss_100C_1v60, setup 0.676 ns, hold -0.090 ns
   frozen: handoff: worst slack at tt_025C_1v80, setup 3.558 ns, hold -0.049 ns
   frozen: handoff: worst slack at ff_n40C_1v95, setup 4.238 ns, hold -0.041 ns
   eco:    handoff: worst slack at ss_100C_1v60, setup 0.608 ns, hold -0.073 ns
   eco:    handoff: worst slack at tt_025C_1v80, setup 3.600 ns, hold -0.024 ns
   eco:    handoff: worst slack at ff_n40C_1v95, setup 4.254 ns, hold -0.034 ns

In both the worst hold path is ``pix_frame_start`` into ``u_input/pin_frame_start`` with an ideal input edge; sign-off, with the specification's driving cell on the port, reads no hold miss (worst hold +0.050 ns frozen, +0.031 ns ECO).
