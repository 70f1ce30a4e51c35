Runs repair_groute and retap: the clock groups on the global routes after the core repairs
==========================================================================================

With the RTL of the core repairs (db1d263), the flow ran from synthesis to the global route in a scratch copy on eight threads. Synthesis gave 46,059 cells, repair ended at +1.686 ns of setup at ss and +0.013 ns of hold at ff, and the clock tree stage balanced the groups on placement to 0.183 ns at ss. The global-route stage then stopped on the spread of the ``core_clk`` group means (run ``repair_groute``):

.. code-block:: text

   clock_trunk: global_routing pass 1, tap_core_west          bare 4.337 ns, 1.101 ns early, clkbuf_16 and 2 buffers
   clock_trunk: global_routing pass 1, tap_core_centre_west   bare 5.438 ns, 0.000 ns early, clkbuf_16 and 0 buffers
   clock_trunk: global_routing pass 1, tap_core_east          bare 4.640 ns, 0.798 ns early, clkbuf_16 and 2 buffers
   clock_trunk: reroute pass 1, leaf_core_centre_west_1 sets the core_clk target of 6.089 ns
   clock_trunk: reroute pass 4, leaf_core_centre_west_tables is 0.290 ns off, 27 groups to change
   clock_trunk: leaf_core_centre_west_tables             slow 4.713 ns, fast 1.895 ns, clkbuf_16 {}
   clock_trunk: leaf_core_east_1                         slow 5.288 ns, fast 2.097 ns, clkbuf_16 {clkbuf_8 clkbuf_8 clkbuf_8}
   Error: groute.tcl, 45 clock_trunk: group means spread above 0.45 ns: core_clk at slow (0.575 ns)

The same stages with the clock trunk script of 0036079, which does not set the flow's dont-use list again after the local trees, stopped with the same 0.575 ns, so the change of placement that the new RTL brings is the cause and the dont-use list is not.

The taps are set once on the routes, from the mean arrival of their groups. At that point the groups under ``tap_core_centre_west`` still carried the padding that the balance on placement estimates had given them, and on the routes that padding made them about 1 ns late (``leaf_core_centre_west_1`` at 6.09 ns), so each other tap took two buffers. The four group passes then took the centre-west groups' padding away, and they ended 0.2 to 0.3 ns early with none left to remove, while the groups under the other taps stayed late by their tap buffers, which no group setting can undo.

The stage now sets the taps a second time after the first four group passes, moves each group's bare arrival by the change that the new tap setting made to it, and runs four more group passes (c5c2207). On the same placement (run ``retap``) the second tap setting gave each other tap one buffer instead of two, and the passes closed:

.. code-block:: text

   clock_trunk: global_routing pass 2, tap_core_centre_west   bare 4.799 ns, 0.000 ns early, clkbuf_16 and 0 buffers
   clock_trunk: global_routing pass 2, tap_core_east          bare 4.531 ns, 0.269 ns early, clkbuf_16 and 1 buffers
   clock_trunk: reroute pass 8, leaf_core_centre_west_1 is 0.171 ns off, 5 groups to change
   clock_trunk: core_clk group means spread 0.340 ns at slow
   clock_trunk: core_clk group means spread 0.134 ns at fast

=======================================  ==================  ===============
Global-route stage, same placement       ``repair_groute``   ``retap``
=======================================  ==================  ===============
Tap settings on the routes               once                twice
Group passes on the routes               4                   8
core_clk group means, ss / ff            0.575 / 0.227 ns    0.340 / 0.134 ns
ctl_clk group means, ss / ff             0.022 / 0.032 ns    0.022 / 0.032 ns
Stage                                    stopped             passed the limit of 0.45 ns
=======================================  ==================  ===============

The scratch run was stopped in the repair that follows the balancing, since the release run repeats the same stages from a clean clone. The 0.340 ns lies above ``clean_r4``'s 0.298 ns, and the final clock figures are those of the release run.
