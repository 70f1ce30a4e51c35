Fixed outline, S5/S6 RTL, SRAM drivers and binary tree
======================================================

The flow ran in the integration build from synthesis to the global route on the fixed outline (die 5,783.12 x 1,286.56 um), with the RTL change for S5 and S6, a buffer beside every SRAM input pin and the binary ``core_clk`` tree. Synthesis, placement and the clock tree ran on the content of d5a6ad9. The global-route stage stopped on the tree's balance check.

=========================  ============================================================
Stage                      Figure
=========================  ============================================================
synthesis                  46,285 cells (46,106 before the S5/S6 change)
floorplan check            42 passed, 0 failed; 45.57% utilization at legalization
placement repair           566 SRAM input drivers, at most 29.9 um from their pins;
                           setup +2.076 ns at ss, hold +0.020 ns at ff
clock tree                 group means 0.315 ns apart at ss, 0.136 ns at ff; setup
                           +1.535 ns, hold +0.050 ns after repair; 82 hold buffers
port registers (own)       core_clk +0.249 ns at ss, +0.125 ns at ff; ctl_clk -0.021
                           and +0.019 ns (pass, placement estimates)
global route               overflow 25 (met1 to met4), stopped on the balance check
=========================  ============================================================

The tool's lines:

.. code-block:: text

   Total          3113457        551647           17.72%             2 /  2 / 25
   clock_trunk: core_clk group means spread 1.932 ns at slow
   Error: groute.tcl, 41 clock_trunk: group means spread above 0.45 ns: core_clk at slow (1.932 ns), core_clk at fast (0.734 ns)

Cause
-----

On the placement estimates every group lay within 0.32 ns. On the global routes most groups stayed between 4.39 and 4.80 ns at ss, but the two leaf drivers of ``centre_west`` under the code table came at 6.10 and 6.32 ns. Their tap stands on the north band above the tables, and the global router takes its net round the table macros on met3 and met4, about 1 mm longer than the straight estimate. The same was seen on a second placement with the clusters moved off the tables (1.31 ns of spread there, with other groups late). The estimate that the balancing uses does not see the macros, so the balancing is done on a wire that the router does not lay.

Second attempt
--------------

The clock tree was then given the default rule on its tap nets (the double rule stays on the band nets), the sinks beside the tables were hung on the local trees below them, and the global-route stage balances the groups again on the tap nets (6532d30). The clock tree stage gave 0.315 ns at ss and 0.120 ns at ff on placement. On the global routes, after the rebalance, the group means still spread 1.117 ns at ss and 0.486 ns at ff, with ``leaf_core_east_0`` (5.41 ns), ``leaf_core_centre_east_0`` (5.23 ns) and ``leaf_core_west_3`` (5.20 ns) the latest, and the stage stopped again:

.. code-block:: text

   Error: groute.tcl, 41 clock_trunk: group means spread above 0.45 ns: core_clk at slow (1.117 ns), core_clk at fast (0.486 ns)

Next
----

Route the trunk and tap nets before the balancing (or lay them as guided segments down free columns, with a buffer where a column ends) and balance on those routes, so that the measured arrivals are those of the wire that is kept. Nothing after the global route was run, so antennas, slew, router markers and the ECO stage are unmeasured on this design.
