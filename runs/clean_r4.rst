Clean clone to SIGNOFF OPEN with record alone open
==================================================

Run ``clean_r4`` was ``make signoff`` from a clean clone of cb14f28 with ``build/`` linked to an empty folder, started at 06:05. Against ``clean_r2`` it has the tables' group taking the north band above the tables (6fa8e28), one legalization procedure for the repair and ECO rounds that clears the tie cells' padding before its check (73d22d3), buffer removal skipped in the routed repair rounds (733fb02), and ``make signoff`` running the ECO level beside the frozen level's sign-off (148bc04). Every stage of the frozen level ran once, from the empty folder, at that commit. At 08:26, while the frozen level's sign-off and the ECO's placement stage ran, the clone was moved to d23d7f7 (``git pull``), which changed only the ECO's routing rounds (their setup margin), read by that stage when it started at 08:32; at 09:21 it was moved to de8a061, which changed the ECO's goal and records. Neither changed a file of the frozen level's flow, RTL, bench, constraints or configuration.

Flow figures
------------

=====================  ==========================================================  ======================
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ======================
Synthesis              46,275 cells                                                 88 s
Placement              setup +1.904 ns at ss, hold +0.020 ns                        157 s (global),
                                                                                    871 s (repair)
Clock tree             setup +1.652, hold +0.051 ns with 76 hold buffers            348 s
Global route           0 overflow; groups 0.298 ns apart at ss, 0.131 ns at ff;    1,042 s
                       ctl_clk groups 0.020 ns apart; setup +0.495 ns, hold
                       +0.087 ns; 356 hold buffers (0.49%)
Detailed route         0 markers; 66 antenna nets, 0 after two rounds; corner       5,496 s
                       extraction: 12 slew misses, setup +0.678, hold +0.054 ns;
                       one repair round (9 cells, 23 nets; the padding fix let
                       its legalization pass), then 0 misses, setup +0.676 ns
                       at ss, hold +0.052 ns at ff, 0 markers, 0 antennas
ECO stage              nothing to change                                           140 s
Fill, GDS                                                                           165 s
=====================  ==========================================================  ======================

From an empty folder to GDS took 2 h 18 min on 8 threads; the whole ``signoff run`` took 3,312 s, most of it in DRC.

Sign-off of the frozen level
----------------------------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1043 s
   PASS  slack        45 of 45 items passed, 838 s
   PASS  drc          3 of 3 items passed, 3312 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rubicon_sfp: run once with --record, and commit it
   SIGNOFF OPEN rubicon_sfp (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, levels

==================================  ================================================
Figure                              ``clean_r4``, from ``report.json``
==================================  ================================================
Setup WNS, func                     +0.676 ns ss, +3.574 ns tt, +4.247 ns ff
Setup WNS, shift                    +10.733 ns ss, +11.575 ns tt, +11.963 ns ff
Hold WNS, func and shift            +0.208 ns ss, +0.113 ns tt, +0.050 ns ff
core_clk insertion (mean)           4.418 ns ss, 2.486 ns tt, 1.657 ns ff
ctl_clk insertion (mean)            1.929 ns ss, 1.072 ns tt, 0.718 ns ff
Clock-pin slew at tt                108.5 ps
Port skew                           0.264 ns (0.5 allowed; 0.854 on ``clean_r2``)
Clock power                         34.3 mW of 170.0 mW (estimate)
IR drop                             1.5 mV, 0.083% (estimate)
Cells                               46,275 synthesized, 58,437 placed
Utilization                         47.34%
Wire                                3,707,105 um, 442,053 vias
==================================  ================================================

The worst setup path (func, ss) is the clock-gating check of ``u_vector/u_window_gate/u_cell`` behind the synchronized reset's tree, +0.676 ns; the worst hold path (func, ff) is ``pix_frame_start`` into ``u_input/pin_frame_start``, +0.050 ns (``runs/clean_r4_paths.rpt``).

Own checks, all passed: the scan shift through all four chains (3,225, 3,224, 3,224 and 3,224 flops, 256 bits each after exactly the chain's length); the reset check on the RTL and on the final netlist; hold buffers 0.49% of the standard-cell area (356, of them 335 ``dlygate4sd3_1``); utilization 47.34%; port registers on the corner extractions: core_clk farthest +0.264 ns at ss and +0.105 ns at ff (``u_regs/work_offset[4]``, 0.380 ns allowed), ctl_clk -0.015 ns at ss and +0.017 ns at ff (0.500 ns allowed).

Setup at +10% capacitance
-------------------------

The ECO's placement stage times the frozen database on the updated kit (met1 to met4 capacitance raised by 10% in the extraction rules and the flow's layer RC) before it changes anything:

.. code-block:: text

   timing: kit_frozen setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS 0.052 ns, TNS 0.000 ns at fast

The margin at ss is +0.064 ns (-0.032 ns on ``clean_r2``), on the same clock-gating check.

Record and final sign-off
-------------------------

In the same clone, on the same layout, ``signoff run signoff/rubicon_sfp.toml --record --out build/signoff_record`` wrote ``runs/signoff.csv`` (16 figures). Its own verdict was FAIL on ``record`` alone, because the pending row for ``record`` then had nothing under it (``fail pending/*: nothing fails under the pending row rubicon_sfp:record:*: remove the row``). With the file committed and the row removed (78fb848), a whole run at 78fb848 (run ``clean_r4_final``, ``--out build/signoff_final``, 7 jobs) gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

The ``make signoff`` of ``clean_r4`` itself ended failed, because its ECO level stopped in its routing stage (``runs/kit_eco_clean_r4.rst``).
