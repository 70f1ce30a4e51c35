Binary clock tree
=================

This run built the binary ``core_clk`` tree of ``flow/clock_trunk.tcl`` on the repaired placement of the fixed outline (5,783.12 x 1,286.56 um) and took it through the clock tree stage and the global route. The global-route stage was stopped in its first ``repair_design``, which had not left iteration 0 after 40 minutes, so the routed figures come from a session that did the stage's global route and balancing and saved the database before repair. The trunk builder stops when the group means spread more than 0.15 ns, and the tree below misses that at ss, so both the clock stage and that session ran with the limit raised to take the figures. Every figure is from one corner loaded at a time unless it is marked as from the port-register check, which loads ss and ff together.

Cause
-----

The earlier trunk ran along the north band from the pin with hubs at the quarter points, and balanced each group with chains of up to 22 ``clkbuf_2`` and ``clkbuf_4`` cells. Insertion reached 5.9 to 6.6 ns at ss, nearly half the period, so 5% of OCV on the uncommon part cost up to 0.6 ns. The padded groups drifted about 0.2 ns from ss to ff, and the ``core_clk`` port registers lay up to 1.253 ns from the mean at ss.

Fix
---

The trunk is now a binary tree over six clusters of sinks, bounded by the middles of banks 2 to 5 and by the pin, with the branch points at the centres of the sinks that they serve. Every tap is the fourth stage from the pin. A tap drives leaf drivers for regions of at most 400 ungated sinks and the cluster's clock gates, each gate behind a feed buffer of its own, and the tree builder finishes the local trees. The balancing sets each tap's cell and at most one buffer ahead of it, then each group's leaf driver cell and at most two buffers ahead of it, from measured arrivals. The first design changed in four ways before it was built. The trunk lengths are no longer matched by laying wire past the taps, because the extra wire loads the nets shared with a sibling and so slows both. The write channels joined the outer clusters, because on their own they held too few sinks (144 and 317). The band nets alone carry the non-default rule, so that the balancing cells on the tap nets can change on the routes. The two ``lpflow`` drive-1 clock cells joined the banned list.

.. code-block:: text

   clock_trunk: core_clk trunk of 3 levels to 6 taps
   clock_trunk: 14 sinks at (2903, 1199) hang beside macro_clkbuf_leaf_12_clknet_leaf_core_centre_west_2, 401 um away
   clock_trunk: 8 band nets on rule clock_trunk, 15 trunk nets dont-touch
   clock_trunk: 2536 clock cells, none banned
   clock_trunk: core_clk group means spread 0.370 ns at slow
   clock_trunk: core_clk group means spread 0.154 ns at fast
   timing: cts setup WNS 1.422 ns, TNS 0.000 ns at slow; hold WNS 0.053 ns, TNS 0.000 ns at fast
   clock_trunk: core_clk group means spread 1.217 ns at slow
   timing: routed setup WNS 0.121 ns, TNS 0.000 ns at slow; hold WNS -0.295 ns, TNS -20.746 ns at fast
   clock_tree: ss: largest trunk slew 1829 ps on clknet_tap_core_centre_west
   port_clocks: FAIL core_clk slow: farthest port register +0.972 ns from the mean (u_vector/pin_data[7]$_DFFE_PN0P_), 114 outside 0.380 ns

On placement the tree comes close to its budget, but on the global routes the tap net of ``centre_west`` routes down the crowded channel between bank 3 and the code table and under the table at 1.83 ns of slew at ss. Its groups and the input registers hung beside the tables arrive 0.6 to 1 ns late, and the balancing on the routes cannot make up that much with two buffers a group.

Results
-------

================================================  ==================  ========================  ===================================
Figure                                            First pass          Binary tree, clock stage  Binary tree, global routes
================================================  ==================  ========================  ===================================
Insertion, mean at ss / tt / ff                   5.9 to 6.6 ns (ss)  4.71 ns (ss, port check)  5.11 / 2.93 / 2.02 ns
Insertion range at ss                                                 4.26 to 4.96 ns           4.32 to 6.39 ns
Spread of tap outputs at ss / tt / ff                                                           0.77 / 0.45 / 0.31 ns
Spread of all sinks at ss / ff                                        0.70 / 0.28 ns            2.06 / 0.87 ns (tt 1.23)
Spread of group means at ss / ff                                      0.370 / 0.154 ns          1.278 / 0.483 ns (tt 0.723)
Deepest balancing                                 22 buffers          3 buffers                 3 buffers
Largest clock-pin slew at tt, core_clk / ctl_clk  1.36 ns (ctl leaf)                            541 ps (SRAM clk0) / 106 ps
core_clk port registers from the mean, ss / ff    1.253 ns (ss)       -0.388 / -0.128 ns        +0.972 / +0.408 ns
ctl_clk port registers from the mean, ss / ff     0.561 ns (ss)       +0.017 / +0.018 ns        -0.021 / +0.013 ns
Clock cells, core_clk / ctl_clk                                                                 2,475 (48,235 um2) / 71 (1,383 um2)
Clock power at ss                                                                               29.4 mW, 16.0% of 183 mW
Setup / hold WNS                                                      +1.422 / +0.053 ns        +0.121 / -0.295 ns (before repair)
Global-route overflow                                                                           37 (GRT-0115)
================================================  ==================  ========================  ===================================

The clock stage's figures are from the port-register check on placement estimates (ss and ff loaded together). The spread of all sinks includes the SRAM clock pins, and the largest clock-pin slew at tt is at the vector store's ``clk0`` pin, hung on a copy of a leaf buffer 300 um from it. The slews of the flop clock pins alone were not measured. The cell count walks every buffer, inverter and gate on the clock nets, the tree builder's dummy loads among them.

What failed or was not run
--------------------------

- The trunk builder misses its own budget at ss: 0.370 ns of group-mean spread on placement against 0.15 ns, and 1.278 ns on the global routes. The committed flow stops there.
- The ``core_clk`` port-register check fails on the global routes at ss (+0.972 ns, 114 registers) and at ff (+0.408 ns, 7 registers), and by 8 ps at ss on placement (one register). The ``ctl_clk`` check passes.
- Insertion at ss is 4.7 ns on placement and 5.1 ns on the routes, against 3 to 3.5 ns aimed at.
- The global-route stage did not finish: its first ``repair_design`` was stopped after 40 minutes in iteration 0, so there is no repaired global route, and hold at the end of global routing is not known. The -0.295 ns is before repair.
- Sign-off was not run on this tree, and neither was the detailed route.
- The fault cases were run by hand with the commands of their make targets, because this build folder holds no placement stages. Every one stopped the builder as it must: ``open_clock_pin`` (1 register clock pin not under a trunk), ``no_balancing`` (0.892 ns at ss), ``delay_cells`` (22 banned clock cells), ``lost_groups`` (no trunk groups) and ``unpadded_group`` (1.494 ns on the routes). The tree without a fault stops at the same spread check, so ``no_balancing`` and ``unpadded_group`` do not yet tell a fault from this tree.

Next step
---------

The centre clusters need their tap nets and local trees kept out of the channel between bank 3 and the code table, for example with a tap for the sinks under the tables fed from the south band, or with routing room reserved for them there.
