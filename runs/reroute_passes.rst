Run reroute_passes: group passes on the global routes and the port registers
============================================================================

Release run ``rel5`` left the own port-register check failing at ss: ``u_input/pin_gray[4]`` to ``[6]`` and ``u_drain/credit[1]`` to ``[3]`` arrived 0.432 to 0.447 ns after the mean of all ``core_clk`` registers on the extracted routes, where the check allows 0.38 ns. All six hang on the leaf driver ``leaf_core_centre_west_1``. This run looked for the cause on ``rel5``'s clock tree database and tried one change.

Method
------

Two scratch sessions started from ``rel5``'s ``4_1_cts.odb`` (built from c5c2207) and took the global-route stage's own steps up to the balancing on the routes: port buffers, ``repair_design`` on placement estimates, the global route and ``rebalance_groups``, with the balancing's per-group lines printed. Each ran on four threads. Session ``passes4`` used the committed script; session ``passes6`` differed only in ``::reroute_passes`` (six in place of four). After the balancing each session timed the 187 ``core_clk`` port registers that ``rel5``'s own check lists, on the same global routes, and reported each register's clock arrival (midway between early and late) against the mean of those 187 registers at ss and ff. (On ``rel5``'s extraction that mean lies 0.005 ns from the mean of all ``core_clk`` registers, against which the own check measures.) Both sessions saved their database after the balancing.

A third session read ``rel5``'s final database with the extractions of its own port-register check (``rules.openrcx.sky130A.max.calibre`` and ``min.calibre``) and measured the mean arrival under each leaf driver.

Findings
--------

``passes4`` gave ``rel5``'s balancing log line for line. Its last pass found ``leaf_core_centre_west_1`` 0.171 ns late with five groups to change, and since the last pass of a round only measures, the stage ended with the means 0.340 ns apart at ss:

.. code-block:: text

   clock_trunk: reroute pass 7, leaf_core_centre_west_1 is 0.232 ns off, 11 groups to change
   clock_trunk: reroute pass 8, leaf_core_centre_west_1 is 0.171 ns off, 5 groups to change
   clock_trunk: leaf_core_centre_west_1                  slow 4.973 ns, fast 1.974 ns, clkbuf_8 {clkbuf_2 clkbuf_8}
   clock_trunk: core_clk group means spread 0.340 ns at slow

With six passes the second round ended at pass 11 with no group left to change. ``leaf_core_centre_west_1`` kept the same setting and arrival (4.969 ns), and the other groups took the padding that brought them up to it:

.. code-block:: text

   clock_trunk: reroute pass 10, gate_core_g_slice_0_u_bank_u_history_gate is 0.168 ns off, 1 groups to change
   clock_trunk: reroute pass 11, leaf_core_west_1 is 0.084 ns off, 0 groups to change
   clock_trunk: core_clk group means spread 0.167 ns at slow
   clock_trunk: core_clk group means spread 0.076 ns at fast

==============================================  ==========================  ==========================
Global-route stage on rel5's clock tree         ``passes4``                 ``passes6``
==============================================  ==========================  ==========================
Group passes, first / second round              4 / 4                       6 / 5 (no change left)
core_clk group means, ss / ff                   0.340 / 0.134 ns            0.167 / 0.076 ns
Mean of the port registers, ss                  4.778 ns                    5.008 ns
Port registers from their mean, ss              -0.168 to +0.269 ns         -0.137 to +0.243 ns
Port registers from their mean, ff              -0.050 to +0.118 ns         -0.046 to +0.108 ns
``pin_gray[4..6]`` / ``credit[1..3]``, ss       +0.236 / +0.201 ns          under +0.072 ns
Latest port register, ss                        ``table_write_data[8]``     ``table_write_data[8]``
==============================================  ==========================  ==========================

The global routes' figures are not the final ones. On ``rel5``'s extraction the leaf groups' means spread 0.620 ns at ss (4.080 ns at ``leaf_core_east_0`` to 4.700 ns at ``leaf_core_centre_west_1``) and 0.190 ns at ff, against 0.340 and 0.134 ns on its global routes. From the global routes to the extraction the groups of the east half came 0.58 to 0.70 ns earlier, those of the west half 0.30 to 0.55 ns earlier, and ``leaf_core_centre_west_1`` only 0.27 ns earlier, so its port registers moved from +0.236 ns against the port registers' mean on the global routes to +0.447 ns against the clock's mean on the extraction. The same database routed globally again from scratch in one session, without the stage's incremental passes, put the same registers at +0.77 to +0.89 ns in both sessions: the routes of this group's local tree, in the north band between the pins and the tables, vary more than the others'.

Change and what it is expected to give
--------------------------------------

``::reroute_passes`` is six from a7655db. Padding is made of short-net buffers whose gain changes little from the global routes to the extraction, so the 0.17 to 0.2 ns that the other groups gained on the global routes relative to ``leaf_core_centre_west_1`` should carry over. The release run from a clean clone of a7655db measures the result; the balancing still works on the global routes' estimate, whose error differs by region as shown above.
