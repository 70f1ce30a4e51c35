Release run rel4 (release 1.2)
==============================

Release 1.2 changes the supply grid of release 1.1. The met5 straps are 6.4 um wide instead of 1.6 um, each widened away from the other strap of its pair with the 1.8 um gap kept, and they run to the die's west and east edges. Sign-off's IR check feeds each net at the two ends of every strap (``signoff/rubicon_sfp.feeds.toml``), where the chip can reach them, in place of the whole-length feed of releases 1.0 and 1.1. The width is derived in the specification (Supply grid), and the grid was judged first on release 1.1's layout (run ``grid_swap``).

Run ``rel4`` is ``make signoff`` from a clean clone of db0d3f0 with ``build/`` linked to an empty folder under ``/var/cache``, started at 09:08 on cores 0 to 13 (``taskset -c 0-13``), 19 minutes into the session. It ended at 11:58 with no failure, 2 h 50 min after its start. The ``--release`` runs were then made at cd4cb04, in a second clone whose ``build/`` links to ``rel4``'s results. Between db0d3f0 and cd4cb04 only documents, records and the generator of the integration guide's supply table (``scripts/write_supply_table.py``, ``make supply-table``) changed.

The grid
--------

=====================================  ==========================================  ==========================================
Figure                                 Release 1.1 (``rel3``)                      Release 1.2 (``rel4``)
=====================================  ==========================================  ==========================================
met5 strap width                       1.6 um, from core edge to core edge         6.4 um, from die edge to die edge
Straps, feed points                    16 VDD, 17 VSS; whole length fed            16 VDD, 17 VSS; 66 ends fed
IR drop fed at the ends, frozen        VDD 53.7 mV (2.98%), VSS 51.8 mV (2.88%)    VDD 18.2 mV (1.01%), VSS 17.4 mV (0.97%)
                                       (run ``strap_ends``, not sign-off)          (sign-off)
IR drop fed at the ends, ECO           VDD 54.0 mV (3.002%), VSS 52.1 mV (2.90%)   VDD 18.3 mV (1.02%), VSS 17.6 mV (0.98%)
                                       (run ``strap_ends``, not sign-off)          (sign-off)
IR drop fed along the whole straps     VDD 1.44 mV, VSS 1.50 mV (sign-off)         not run (withdrawn)
Largest strap-end current              3.98 mA frozen, 4.01 mA ECO                 4.41 mA frozen, 4.44 mA ECO
Strap and via4 ratings                 16.3 mA a strap                             65.1 mA a strap, 29.9 mA a 3 x 4 via4 array
DRC, routing check, grid check         clean, pass, pass                           clean, pass, pass (both levels)
=====================================  ==========================================  ==========================================

The strap-end figures of release 1.1 come from run ``strap_ends`` and its currents from the new check run on that run's IR files; release 1.2's are sign-off's own. The worst point is bank 4, in the middle of the strip, at both levels. Power and IR drop rest on the SRAMs' typical-only views and are estimates.

Frozen level
------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,275 cells (sign-off's count)                             53 s
Placement              legalized; repair at ss, setup +1.904 ns                    69 s,
                                                                                   508 s (repair)
Clock tree             setup +1.652, hold +0.051 ns with 76 hold buffers           269 s
Global route           0 overflow; setup +0.495 ns, hold +0.087 ns;                716 s
                       356 hold buffers (0.49%)
Detailed route         setup +0.628 ns at ss, hold +0.053 ns at ff, 0 markers      2,621 s
ECO stage, fill, GDS   nothing to change                                           183 s
=====================  ==========================================================  ==========

From the empty folder to GDS took 74 minutes. Up to the detailed route every stage printed ``rel3``'s figures, and the detailed router's iterations reported the same wire length, via count and marker count as in ``rel3`` (its track assignment differed by one horizontal wire). The first extraction of the routed block then differs: the 6.4 um straps lie over more of the met4 and met3 wires than the 1.6 um straps did, so the extracted coupling to the supply changes (545,180 coupling capacitors at the slow corner in ``rel3``, 541,345 in ``rel4``) and the wire capacitance at ss rises by 1.9 pF (0.28%, 677.2 against 675.3 pF). The first extraction read 14 slew misses instead of 12, the repair round split two more nets (58,439 cells, 2 more than ``rel3``), and the worst setup path, the synchronized core reset into the enable of ``u_vector/u_window_gate`` (the same path as in every release), is 0.048 ns slower: +0.628 ns against +0.676 ns. The routed picture is committed as ``runs/rubicon_sfp_route.png``; it is not byte for byte ``rel3``'s, and its met5 straps lie under the signal layers in the picture. The final DEF's MD5 sum is 68fcee7243e754a52f2075f1301120d2.

The whole ``signoff run signoff/rubicon_sfp.toml`` of ``make signoff`` (10:23 to 10:51, beside the ECO) gave SIGNOFF PASS with 31 checks passed (``ir`` 650 s, ``lvs`` 848 s, ``drc`` 1,657 s, ``record`` 18 of 18), and every own check passed: scan shift through all four chains (3,225, 3,224, 3,224, 3,224 flops), the reset check on the RTL and on the final netlist, hold buffers 0.49%, utilization 47.34%, the port registers (core_clk +0.265 ns at ss and +0.105 ns at ff from the mean; ctl_clk within 0.017 ns), the strap feeds against the final database, and the strap-end currents (largest 4.411 mA, on the east end of the ``VDD`` strap at y = 306.02 um over the lower bank bars).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 650 s
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 34 points of power.sources
   drop/VDD  1.0121 % (at most 3), 18.2 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS  0.96889 % (at most 3), 17.4 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.1903e+05 wire_length_um=3.707e+06 power_mw=170.03 period_ns=12.66 setup_slack_ns=0.62786 hold_slack_ns=0.0507 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels
   strap feeds: PASS signoff/rubicon_sfp.feeds.toml matches the straps of 6_final.odb
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.411 mA (VDD east end at y 306.020)

=================================  ===================================  ===================================
Frozen figure                      ``rel3``                             ``rel4``
=================================  ===================================  ===================================
Setup, func, ss / tt / ff          +0.676 / +3.574 / +4.247 ns          +0.628 / +3.575 / +4.247 ns
Setup, shift, ss / tt / ff         +10.733 / +11.575 / +11.963 ns       +10.726 / +11.571 / +11.961 ns
Hold, ss / tt / ff                 +0.208 / +0.113 / +0.050 ns          +0.209 / +0.114 / +0.051 ns
Setup at ss, updated rules         +0.064 ns                            +0.009 ns
core_clk insertion, ss             4.418 ns                             4.437 ns
Port skew (sign-off)               0.264 ns                             0.265 ns
Clock skew (``clock_skew_ns``)     1.278 ns                             1.278 ns
Clock-pin slew at tt               108.5 ps                             108.8 ps
Power                              170.0 mW                             170.0 mW
Cells placed, hold buffers         58,437, 0.49%                        58,439, 0.49%
Utilization                        47.34%                               47.34%
Antennas, markers, DRC, LVS        0, 0, clean, clean                   0, 0, clean, clean
=================================  ===================================  ===================================

ECO level
---------

The ECO branch of ``make signoff`` started at 10:23 on the frozen final database: the kit update, the placement stage (6 minutes), the routing stage (44 minutes) and the final stage (2 minutes). Its first stage times the frozen database on the updated rules at +0.009 ns (+0.064 ns in ``rel3``), for the reason given above, and its edits are those of ``rel3``:

.. code-block:: text

   timing: kit_frozen setup WNS 0.009 ns, TNS 0.000 ns at slow; hold WNS 0.055 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 335 data delay cells, 76 drive-1 clock cells, 0 mux4
   kit_eco: 273 data delay cells removed, 62 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   kit_eco: 462 new or resized cells
   timing: kit_placed setup WNS 0.598 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast
   eco_route: wires of 54129 nets cleared, routing every signal net
   eco_route: extraction 1: 15 slew, capacitance or fanout misses, setup 0.338 ns at slow, hold 0.027 ns at fast, 0 markers, 0 antenna violations
   eco_route: split 13 nets with slew over 0.9 ns by 13 sky130_fd_sc_hd__buf_8
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup 0.589 ns at slow, hold 0.027 ns at fast, 0 markers, 0 antenna violations
   kit_final: cells: 425 added, 273 removed, 138 resized, 3 moved; 58163 of 58439 frozen standard cells (99.53%) keep their place
   kit_final: PASS

Of the 425 added cells, 88 are antenna diodes. The ECO's GDS was written at 11:15; its picture equals the committed ``runs/rubicon_sfp_eco.png`` byte for byte, and its final DEF's MD5 sum is caf1026fb54e137e72d97c91d173eda7. The ECO's own sign-off in ``make signoff`` (11:15 to 11:58) gave SIGNOFF PASS with 32 checks passed (``frozen`` 4 of 4, ``ir`` 758 s, ``lvs`` 1,083 s, ``drc`` 1,944 s, ``goals`` 7 of 7, ``record`` 19 of 19), and every own check passed: no banned instance, macros, pins, outline and supply wiring equal to the frozen database's, hold buffers 0.11%, scan shift through all four chains of the ECO's netlist, the reset check on it, the port registers (core_clk +0.268 ns at ss and +0.107 ns at ff; ctl_clk within 0.016 ns) on the updated kit, the strap feeds against the ECO's final database, and the strap-end currents (largest 4.435 mA, at the same end as in the frozen block).

.. code-block:: text

   drop/VDD  1.0189 % (at most 3), 18.3 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS  0.97528 % (at most 3), 17.6 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   eco_cells_displaced  276 (at most 5843)
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.435 mA (VDD east end at y 306.020)

=================================  ===================================  ===================================
ECO figure, updated kit            ``rel3``                             ``rel4``
=================================  ===================================  ===================================
Setup, func, ss / tt / ff          +0.595 / +3.617 / +4.264 ns          +0.589 / +3.599 / +4.254 ns
Setup, shift, ss / tt / ff         +10.547 / +11.474 / +11.900 ns       +10.520 / +11.457 / +11.891 ns
Hold, func, ss / tt / ff           +0.253 / +0.090 / +0.031 ns          +0.254 / +0.088 / +0.026 ns
core_clk insertion, ss             4.568 ns                             4.588 ns
Port skew (sign-off)               0.263 ns                             0.268 ns
Clock skew (``clock_skew_ns``)     1.333 ns                             1.321 ns
Clock-pin slew at tt               113.7 ps                             113.1 ps
Power                              171.3 mW                             171.4 mW
Cells added, removed, resized      341 (+96 diodes), 273, 138           337 (+88 diodes), 273, 138
Frozen cells in place              99.53% (276 displaced)               99.53% (276 displaced)
Hold buffers                       0.11%                                0.11%
Antennas, markers, DRC, LVS        0, 0, clean, clean                   0, 0, clean, clean
=================================  ===================================  ===================================

``make eco-rerouted`` on ``rel4``'s two final DEFs: 488 nets with changed pins, and of the 54,705 nets with the same pins 21,044 (38.47%) with changed wires, since the ECO's routing stage routes every signal net again (21,081 of 54,690 in ``rel3``).

Views and release
-----------------

In the second clone (``build/`` linking to ``rel4``'s results), ``make handoff`` (11:04 to 11:09) and ``make handoff-eco`` (12:00 to 12:06) built both levels' views at cd4cb04. The frozen pin table equals the committed ``doc/integration_pins.rst`` byte for byte, and the ECO's equals the frozen one. The abstract's supply pins hold the 33 straps from die edge to die edge, the two short pieces and the short boxes that the grid generator adds at each strap end, all on met5. The models' own sessions read hold of -0.094, -0.049 and -0.041 ns (frozen) and -0.054, -0.026 and -0.025 ns (ECO) at ss, tt and ff on ``pix_frame_start`` with an ideal input edge, as the integration guide describes.

At cd4cb04, in the same clone, ``signoff run signoff/rubicon_sfp.toml --release -j 7 --out build/signoff_release`` (cores 0 to 6) and ``signoff run signoff/rubicon_sfp_eco.toml --release -j 7 --out build/signoff_eco_release`` (cores 7 to 13) ran side by side from 12:03 to 12:36:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 631 s
   PASS  lvs          11 of 11 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  slack        45 of 45 items passed, 503 s
   PASS  lvs          11 of 11 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels

Every figure of both reports equals that of the level's sign-off in ``make signoff`` (only the RTL simulation's run time differs). The ``record`` check compared them with ``runs/signoff.csv`` as ``rel3`` had written it, within its 2% tolerance. The slack, power, placement and routing figures were then written again by ``signoff run ... --only slack,power,placement,routing --record`` for each level on the same databases, so that the committed file holds ``rel4``'s figures.
