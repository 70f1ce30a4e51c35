Control flops in the west zone
==============================

This run took the flow of 866d3a6 (control-clock flops held in the west zone during global placement, the earlier trunk builder, no pin-band blockage) through detailed routing and into the ECO stage, whose DRT-1231 reroute was being tried. It was stopped in the ECO's antenna round, and no GDS or sign-off was made from it.

Placement and clocks
--------------------

All 276 ctl_clk flops lie between x 20 and 138 um after legalization, where 260 of 275 had been near the code table. The own port-register check on the global routes:

.. code-block:: text

   port_clocks: ctl_clk slow: 276 registers, insertion 2.649 to 2.799 ns, spread 0.150 ns, mean 2.698 ns
   port_clocks: core_clk slow: 181 port registers, insertion 5.864 to 6.619 ns, spread 0.755 ns
   port_clocks:   +0.647 ns u_input/pin_count[0]$_DFFE_PN0P_ (from pix_line_start)

The ctl_clk spread at slow fell from 0.884 ns (``clean_signoff``) to 0.150 ns. core_clk still misses at its port registers, which the trunk rebalance on the global routes addresses.

Routing and ECO
---------------

.. code-block:: text

   timing: groute setup WNS 0.060 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast
   route: 215 DRC violations after detailed route
   route: 197 antenna violations after detailed route
   timing: eco_before setup WNS 0.486 ns, TNS 0.000 ns at slow; hold WNS -0.153 ns, TNS -0.878 ns at fast
   eco: 172 new or resized cells
   eco: g_slice\[5\].u_lane/in_x\[6\]$_DFF_PN0_/RESET_B has no access point, its net is routed afresh
   eco: 966 DRC violations and 206 antenna violations after the timing round

Of the 215 markers after detailed routing, 148 were the met4 spacing markers at the bank edges and about 60 were met1 and met2 markers in one cluster in the north band of read channel 1 (``g_slice[2].u_lane``, x 1,730 to 1,760 um, y 1,105 to 1,122 um). The ECO's reroute on DRT-1231 worked (three pins, two attempts), but its incremental route after 172 new cells ended at 966 markers, 367 of them at the bank edges and the rest met1 and met2 shorts between new cells and their neighbours. Hold fell from +0.051 ns on the global routes to -0.153 ns on the extracted routes.

Follow-up
---------

Global routing now repairs hold to 0.1 ns (0.2 ns put 4,981 endpoints under repair), and the pin-band blockage removes the bank-edge markers. The ECO's incremental route itself still needs a remedy for large repairs, for example rerouting the neighbours of each new cell or routing again from the guides.
