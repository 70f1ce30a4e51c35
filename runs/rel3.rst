Release run rel3
================

Run ``rel3`` repeats the release on a new machine of the same kind (signoff 1.6d): ``make signoff`` from a clean clone of c3caddd (the commit of release 1.0) with ``build/`` linked to an empty folder under ``/var/cache``, started at 23:35 on 8 cores (``taskset -c 0-7``), in the first minutes of a session. It ended at 02:43 with no failure. The ``--release`` runs were then made at f144d4d, in a second clone whose ``build/`` links to ``rel3``'s flow results, so that ``rel3``'s clone stayed as it was while its ECO ran. Between c3caddd and f144d4d the flows, RTL, bench and constraints are unchanged; the two sign-off configurations take their shared entries from ``signoff/rubicon_sfp.common.toml`` (bf5bc95), and the strap-end IR run was added (650c98b).

Frozen level
------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,275 cells (sign-off's count)                              41 s
Placement              legalized; repair at ss, setup +1.904 ns                    66 s,
                                                                                   435 s (repair)
Clock tree             setup +1.652, hold +0.051 ns with 76 hold buffers            220 s
Global route           0 overflow; setup +0.495 ns, hold +0.087 ns;                 618 s
                       356 hold buffers (0.49%)
Detailed route         setup +0.676 ns at ss, hold +0.052 ns at ff, 0 markers      2,521 s
ECO stage, fill, GDS   nothing to change                                           205 s
=====================  ==========================================================  ==========

From the empty folder to GDS took 67 minutes, with every stage's figures equal to those of ``rel2``, ``rel1`` and ``clean_r4``. The routed picture drawn by the final stage equals the committed ``runs/rubicon_sfp_route.png`` byte for byte. The final DEF's MD5 sum is 216cd7ed6f3dd0fab59435b6c6ca93fe (not recorded for the earlier runs).

The whole ``signoff run signoff/rubicon_sfp.toml`` of ``make signoff`` (00:43 to 01:19, beside the ECO) gave SIGNOFF PASS with 31 checks passed (``slack`` 546 s, ``clocks`` 866 s, ``lvs`` 1,248 s, ``drc`` 2,069 s, ``record`` 18 of 18), and every own check passed: scan shift through all four chains (3,225, 3,224, 3,224, 3,224 flops), the reset check on the RTL and on the final netlist, hold buffers 0.49%, utilization 47.34%, and the port registers (core_clk +0.264 ns at ss and +0.105 ns at ff from the mean; ctl_clk within 0.017 ns).

At f144d4d, ``signoff run signoff/rubicon_sfp.toml --release -j 7 --out build/signoff_release`` (01:19 to 01:52, cores 8 to 14) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 610 s
   PASS  lvs          11 of 11 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.19e+05 wire_length_um=3.7071e+06 power_mw=169.98 period_ns=12.66 setup_slack_ns=0.67621 hold_slack_ns=0.050037 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of its report equals that of ``rel2``'s ``--release`` run (record ``runs/rel2.rst``): setup +0.676 / +3.574 / +4.247 ns (func) and +10.733 / +11.575 / +11.963 ns (shift) at ss / tt / ff, hold +0.208 / +0.113 / +0.050 ns, port skew 0.264 ns, clock-pin slew 108.5 ps, IR drop 1.44 mV on VDD and 1.50 mV on VSS, power 170.0 mW (estimates on the SRAMs' typical views).

ECO level
---------

The ECO branch of ``make signoff`` started at 00:43 on the frozen final database: the kit update (every pattern matched, 19 cells marked don't-use in each Liberty, met1 to met4 rows scaled by 1.1 in the three rule files, the pattern rules and the layer RC), the placement stage (8 minutes), the routing stage (68 minutes) and the final stage (2.4 minutes), with the same log lines as in ``rel2``:

.. code-block:: text

   timing: kit_frozen setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS 0.052 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 335 data delay cells, 76 drive-1 clock cells, 0 mux4
   kit_eco: 273 data delay cells removed, 62 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   kit_eco: 462 new or resized cells
   kit_eco: 779 nets with changed pins routed globally
   timing: kit_placed setup WNS 0.627 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   eco_route: wires of 54127 nets cleared, routing every signal net
   eco_route: extraction 1: 26 slew, capacitance or fanout misses, setup 0.094 ns at slow, hold 0.033 ns at fast, 0 markers, 1 antenna violations
   eco_route: split 17 nets with slew over 0.9 ns by 17 sky130_fd_sc_hd__buf_8
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup 0.595 ns at slow, hold 0.032 ns at fast, 0 markers, 0 antenna violations
   kit_final: cells: 437 added, 273 removed, 138 resized, 3 moved; 58161 of 58437 frozen standard cells (99.53%) keep their place
   kit_final: PASS

The ECO's GDS was written at 02:02; its picture equals the committed ``runs/rubicon_sfp_eco.png`` byte for byte, and its final DEF's MD5 sum is 674b51bc887c6bf1ec71373d4e47cc79. The ECO's own sign-off in ``make signoff`` (02:02 to 02:38) gave SIGNOFF PASS with 32 checks passed (``frozen`` 4 of 4, ``slack`` 45 of 45, ``drc`` 3 of 3, ``goals`` 7 of 7, ``record`` 19 of 19), and every own check passed: no banned instance among 589,248, macros, pins, outline and supply wiring equal to the frozen database's, hold buffers 0.11%, scan shift through all four chains of the ECO's netlist, the reset check on it, and the port registers (core_clk +0.263 ns at ss and +0.107 ns at ff; ctl_clk within 0.018 ns), on the updated kit.

At f144d4d, ``signoff run signoff/rubicon_sfp_eco.toml --release -j 6 --out build/signoff_eco_release`` (02:28 to 03:09, cores 8 to 13, beside other runs) gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 153 s
   PASS  frozen       4 of 4 items passed, 299 s
   PASS  electrical   19 of 19 items passed, 512 s
   PASS  slack        45 of 45 items passed, 523 s
   PASS  corners      17 of 17 items passed, 529 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  lvs          11 of 11 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.2077e+05 wire_length_um=3.6764e+06 power_mw=171.34 period_ns=12.66 setup_slack_ns=0.59498 hold_slack_ns=0.030786 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495 eco_cells_displaced=276
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels

Its figures equal those of ``rel2``'s ECO ``--release`` run: setup +0.595 / +3.617 / +4.264 ns (func) and +10.547 / +11.474 / +11.900 ns (shift), hold +0.253 / +0.090 / +0.031 ns (func) and +0.256 / +0.090 / +0.031 ns (shift) at ss / tt / ff, port skew 0.263 ns, clock-pin slew 113.7 ps, IR drop 1.51 mV on VDD and 1.52 mV on VSS, power 171.3 mW, 341 cells added, 273 removed, 138 resized, 3 moved, 276 displaced.

The ECO at a later commit
-------------------------

9f26f62 added a trial option to the ECO's scripts (``KIT_ECO_REROUTE``, record ``runs/kit_eco_local_trial.rst``) and made the placement stage write the list of changed nets. To show that the default stages are unchanged, ``make kit-eco-gds`` ran at 946e21c on copies of ``rel3``'s frozen database, kit and views (03:13 to 04:33, cores 7 to 14): every stage printed ``rel3``'s figures, and the final DEF (MD5 674b51bc887c6bf1ec71373d4e47cc79) and the picture equal ``rel3``'s byte for byte. No sign-off was run on it.

Rerouted nets
-------------

``make eco-rerouted`` (``scripts/report_rerouted_nets.py``, which compares the signal wiring of the two final DEFs) on ``rel3``'s databases:

.. code-block:: text

   rerouted: 55464 nets in the frozen DEF, 55532 in the ECO's; 273 removed, 341 added, 55191 in both
   rerouted: 501 nets with changed pins, 0 of them with the same wires
   rerouted: 54690 nets with the same pins: 33609 with the same wires, 21081 with changed wires (38.55%)

The routing stage routes every signal net afresh on the frozen global routes, so 21,081 nets whose pins the ECO did not touch come out with different wires. Macros, pins, supply wiring and 99.53% of the standard cells keep their frozen place, but the signal metal changes on every layer.

Hand-off views
--------------

``make handoff`` (01:52 to 01:58) and ``make handoff-eco`` (02:43 to 02:48), in the second clone, built every view of both levels (GDS, abstract LEF, netlists with and without supply pins, SPEF and timing model at ss, tt and ff, the SDC of both modes and the pin list). The frozen pin table equals the committed ``doc/integration_pins.rst`` byte for byte. The timing models' own sessions, one corner a session and without the ports' driving cells, read the same figures as in ``rel2``:

.. code-block:: text

   frozen: handoff: worst slack at ss_100C_1v60, setup 0.676 ns, hold -0.090 ns
   frozen: handoff: worst slack at tt_025C_1v80, setup 3.558 ns, hold -0.049 ns
   frozen: handoff: worst slack at ff_n40C_1v95, setup 4.238 ns, hold -0.041 ns
   eco:    handoff: worst slack at ss_100C_1v60, setup 0.608 ns, hold -0.073 ns
   eco:    handoff: worst slack at tt_025C_1v80, setup 3.600 ns, hold -0.024 ns
   eco:    handoff: worst slack at ff_n40C_1v95, setup 4.254 ns, hold -0.034 ns
