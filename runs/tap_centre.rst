Taps at their leaf drivers' centre
==================================

Run ``tap_centre`` took the fixed outline from the repaired placement of run ``fixed_outline`` through a rebuilt clock tree, global routing, detailed routing, the ECO stage, fill and GDS, and then through a partial ``signoff run`` (``--only slack,clocks,electrical,antenna,routing``). The clock tree stage ran with ``flow/clock_trunk.tcl`` of commit 73bba35, which differs from the committed one only by a guard for the ``no_balancing`` fault case; the routing stages ran with the scripts of commit 5f70169. DRC, LVS, power, IR and the other sign-off checks were not run on this layout, and neither were the project's own checks nor the kit-update ECO.

Causes and fixes
----------------

* Clock on the routes. The taps stood on the north band and drove nets of up to 1.3 mm to their leaf drivers, and the balancing on placement estimates had made several taps and leaf drivers ``clkbuf_8`` to ``clkbuf_2``. On the global routes those nets ran round the macros, and the weak cells drove them 0.6 to 1 ns later than estimated (group means 1.93 ns apart at ss). Each tap now stands at the centre of its leaf drivers, taps stay ``clkbuf_16`` and leaf drivers ``clkbuf_16`` or ``clkbuf_8``, delay comes from up to three buffers beside a group's input (two beside a tap's), and the taps are set again on the global routes before the groups.
* Slew repair on the global routes with a 50% margin rerouted the grid for every net that it changed and had not ended its first round after 15 minutes. The wide margin (40%) is now applied on placement estimates before routing, and 10% on the routes.
* The antenna repair stopped on dont-touch nets (SRAM driver nets, ODB-0373; clock trunk nets) and on its own reroute (GRT-0232). Those nets are released for the diodes alone, and the repair may leave congestion for the reroute after it.
* After the repairs the estimate on the routes alone stopped the next repair (EST-0104); each reroute is now followed by an estimate on placement and then on the routes.
* Tried and dropped: a shifted gcell origin (the overflow and demand stayed as they were, and the detailed router refused the guide of ``pix_ready``, DRT-0218), and repairs in a session of their own read back from the saved routes (the same DRT-0218, and a fresh global route of that database gave the ``ctl_clk`` port net 0.47 pF and 2 ns of slew).

Results
-------

=====================================  =========================================================
Figure                                 Value
=====================================  =========================================================
Group means at ss / ff, clock stage    0.158 / 0.078 ns (0.315 / 0.120 before)
Group means at ss / ff, global routes  0.334 / 0.134 ns after the rebalance and repairs (1.117 / 0.486 before)
Fault cases                            ``no_balancing`` 0.898 ns at ss, stops; ``open_clock_pin``, ``delay_cells``, ``lost_groups``, ``unpadded_group`` (0.612 ns) stop
Port registers, own check, placement   core_clk -0.341 ns at ss, -0.118 ns at ff; ctl_clk -0.020 / +0.021 ns (pass)
Insertion at ss, placement             4.48 to 5.04 ns (C1-3 open)
Global route                           overflow only at four gcells across the tops of banks 0, 2, 4 and 6 after the first route; none after the repairs
Antenna                                1,040 nets on the first global route, 47 after detailed route, 0 after the ECO stage
Router markers                         0 after detailed route, 191 after the ECO stage's routing round
Flow slack                             setup +0.189 / hold +0.100 ns after global route; +0.649 / +0.101 after the ECO
Hold buffers                           234, 0.32% of standard-cell area
Standard cells                         59,130 (720,193 um2)
=====================================  =========================================================

Partial sign-off run on the final layout:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed   (only the stale pending row fails: no antenna net)
   FAIL  slack        45 of 46 items passed (only the stale pending row fails)
   OPEN  electrical   slew 40 pins at ss, worst 1.331 ns at bank 4 addr0[8]; port_buffers 87 ports
   OPEN  clocks       port_skew core_clk 0.885 ns at ss, 0.544 ns at tt; clock-pin slew 711 ps at tt, 20 pins
   OPEN  routing      1 open net (clknet_trunk_core_east), 3 met3 minimum-area markers on it
   figures: setup_slack_ns=0.21417 hold_slack_ns=0.051608

What failed or was not run
--------------------------

* The ECO stage left 191 router markers and an open trunk net; the detailed route before it had none, so the ECO's routing round still degrades the route (C3).
* The north input registers (``u_input/pin_gray[*]``) sit 0.885 ns after the mean at ss on the final routes, on a local tree that reaches them from below the code table.
* DRC, LVS and the rest of the sign-off checks, the own checks and the kit-update ECO were not run on this layout.
