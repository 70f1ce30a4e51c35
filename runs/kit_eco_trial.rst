Kit-update ECO trial
====================

The kit update was taken by ECO on the best routed database available, the final database of the clean-checkout run (``clean_signoff``), copied into ``build/route``. That database is not clean: its own sign-off found hold at -0.353 ns, 148 router markers and 173 antenna nets, all on the pending list. The trial ran ``make kit-update``, ``make kit-update-fault``, ``make check-banned-fault``, ``make check-fixed-fault`` and ``make kit-eco`` with ECO_SOURCE at that copy.

Kit update
----------

``make kit-update`` marked 19 cells dont_use in the ss, tt and ff Liberty and raised the coupling and fringe capacitance of met1 to met4 by 10% in the three calibre rule sets, in ``rcx_patterns.rules`` and in the flow's layer RC. It printed, per pattern:

.. code-block:: text

   kit_update: sky130_fd_sc_hd__dlygate*: 3 cells: ... dlygate4sd1_1 ... dlygate4sd2_1 ... dlygate4sd3_1
   kit_update: sky130_fd_sc_hd__dlymetal*: 3 cells: ... dlymetal6s2s_1 ... dlymetal6s4s_1 ... dlymetal6s6s_1
   kit_update: sky130_fd_sc_hd__clkdlybuf*: 8 cells: ... clkdlybuf4s15_1 ... clkdlybuf4s50_2
   kit_update: sky130_fd_sc_hd__mux4_*: 3 cells: ... mux4_1 ... mux4_2 ... mux4_4
   kit_update: rules.openrcx.sky130A.max.calibre: rows scaled by 1.1: met1 172, met2 183, met3 170, met4 133

The fault targets stopped as they must: a pattern ``dlyfast*`` matched no cell, a rules file without its met4 tables gave ``cannot find capacitance tables for met4 (Metal 5)``, the banned-instance check failed on the frozen database, and the fixed-layout check failed on a copy with one bank moved by 0.46 um.

Banned instances
----------------

The frozen database held 492 banned instances, and no mux4:

======================  =======  ====================================================================
Kind                    Count    Replacement
======================  =======  ====================================================================
clkdlybuf4s15/18/25/50  215      71 pad chains of the clock trunks rebuilt from clkbuf_4 and clkbuf_2,
                                 each within 25 ps of the chain's measured slow-corner delay
dlygate4sd3_1 (hold)    139      removed, hold repaired again with the banned cells dont_use
dlymetal6s2s_1 (wire)   14       removed, slew and hold repaired again
clkinv_1                102      inv_1 (70 of them dummy loads of the tree)
clkbuf_1                22       buf_1, which has the same site and input capacitance
======================  =======  ====================================================================

The rebuilt chains kept the clock arrivals. The spread of core_clk latency at the registers went from 5.243 to 5.121 ns and that of ctl_clk from 3.667 to 3.774 ns, measured before legalization.

Repair and placement
--------------------

With the frozen wires extracted by the updated rules (maximum at slow, minimum at fast), the frozen database read setup +0.865 ns and hold -0.237 ns. Removing the delay cells took hold to -0.745 ns at the worst scan input (``g_slice[3].u_bank/history[639]``). Hold repair then put in 393 buffers and reached +0.051 ns against the 0.05 ns margin, and slew repair resized 20 cells and added one buffer.

.. code-block:: text

   timing: kit_frozen setup WNS 0.865 ns, TNS 0.000 ns at slow; hold WNS -0.237 ns, TNS -0.725 ns at fast
   timing: kit_replaced setup WNS 0.830 ns, TNS 0.000 ns at slow; hold WNS -0.355 ns, TNS -13.561 ns at fast
   kit_eco: cells: 709 added, 153 removed, 359 resized, 54 moved; 61412 of 61619 frozen standard cells (99.66%) keep their place
   kit_eco: 1402 nets to reroute

===============================  ===================  ====================
Figure                           Frozen, updated kit  After repair
===============================  ===================  ====================
Setup WNS at slow                +0.865 ns            +0.904 ns (estimate)
Hold WNS at fast                 -0.237 ns            -0.039 ns (estimate)
Banned instances                 492                  0
Hold buffers                     151, 0.21%           405, 0.28%
Cells added / removed            ``-``                709 / 153
Cells resized / moved            ``-``                359 / 54
Frozen cells keeping place       ``-``                99.66%
===============================  ===================  ====================

The frozen figures are timed on the updated rules, the ECO figures on the global routes of the changed nets, with the flow's estimate (``make check-hold-share`` on ``5_3_kit_eco.odb``). The hold buffers are clkbuf_2 in 393 of 405 cases, since it is the smallest buffer left once the delay cells are banned.

Routing
-------

The 1,402 changed nets were routed in the ECO session. The router stopped twice on DRT-1231, on ``RESET_B`` pins of untouched flops in ``u_distribute`` beside new cells, and each time the stage destroyed that net's wires and routed again. The third attempt ran all ten rounds and ended at 1,768 markers, against 148 in the frozen database:

.. code-block:: text

   kit_eco: 1768 DRC violations and 174 antenna violations after the timing round

=================  =======================  ===================
Marker             Frozen (sign-off)        ECO timing round
=================  =======================  ===================
Short              ``-``                    1,128
Metal spacing      148 (met4)               636
Cut spacing/short  ``-``                    4
Antenna nets       173                      174
=================  =======================  ===================

The markers spread over the whole strip, with 656 between x = 2,000 and 2,500 um in the centre zone, where most trunk groups have their pads. The likely cause is the rebuilt pad chains. Each chain of up to 20 clock buffers was placed on its first pad's site and spread by the legalizer among locked cells, so clock and signal wires crowd around those spots. Placing the chain's buffers along the route to the next tap, or balancing the groups again with the trunk builder's clock-buffer pads, should be tried next.

Own checks on ``5_3_kit_eco.odb``:

.. code-block:: text

   banned: PASS no instance of sky130_fd_sc_hd__dlygate*, ..., sky130_fd_sc_hd__clkinv_1 among 121069
   fixed_layout: PASS macros, pins, outline and supply wiring equal the frozen database's
   hold_share: PASS hold buffers are 0.28% of the standard-cell area, limit under 8.0%

What failed or was not run
--------------------------

* The ECO result is not routed clean. It holds 1,768 router markers and 174 antenna nets after the timing round. The antenna rounds of the stage were started and stopped after the trial's time ran out, so ``kit-eco-final`` and ``kit-eco-gds`` were not run and no ECO DEF or GDS exists.
* ``signoff run signoff/rubicon_sfp_eco.toml`` was not run, so there are no sign-off setup and hold figures per mode and corner on the updated kit, and no figures for the [frozen] check or the goal on displaced cells. The configuration passed ``signoff validate``.
* The ECO times with estimates on the changed nets. When SPEF had been read, ``estimate_parasitics -global_routing`` stopped with EST-0104, so repair ran with EST-0027 (wire-load models on the changed nets), as the frozen ECO stage does.
* The mux4 remapping was not exercised, because neither the synthesized netlist nor the frozen database holds a mux4.
* The frozen database's slew violations at the code table's ``din0`` pins (3.78 ns at slow against 1.0 ns) remain. Slew repair found only 46 pins over on its estimates.
