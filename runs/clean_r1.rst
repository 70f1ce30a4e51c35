Clean clone at the moved bank row: stopped at global route
==========================================================

Run ``clean_r1`` was ``make signoff`` from a clean clone of 4c8e9f6 with ``build/`` linked to an empty folder. It stopped 782 s in, at the global-route stage's clock check:

.. code-block:: text

   clock_trunk: group means spread above 0.45 ns: core_clk at slow (0.624 ns)

The bank phase check passed (tops 1.29 um into their cell). After the tree the groups spread 0.151 ns at ss and 0.088 ns at ff, setup was +1.655 ns and hold +0.056 ns with 79 hold buffers.

Cause
-----

The late group was the one beside and above the tables (``leaf_core_centre_west_tables``), at 5.587 ns against 5.295 ns in run ``route7``. The placer had put flops that talk to both tables into the 40 um gap between them (``u_distribute/g_branch[3].weight[2]`` at 2,909, 831 um and ``u_vector/store_data[7]`` at 2,913, 989 um), under the soft blockage that narrow gaps get. The trunk counts sinks within the tables' span and above their lower halo as the tables' group, so the tree put one of its buffers in the gap (``clkbuf_1_1__f`` at 2,907, 889 um), and the group's north sinks were routed down into the gap and back up. The early groups already had the most padding the trunk allows (two buffers at the tap and three ``clkbuf_2`` at the leaf), so the balancing could not close the gap.

Fix
---

The gap between the tables' halos is a hard placement blockage from the halo below them to their top edge, and its 151 rows are cut at the gap's edges, since the tap placer ignores blockages (a first try, with the blockage laid after the grid, left 76 taps in the gap and failed the legalizer's row check, DPL-0033). Commits 0bda693 and 29278bc; the next clean-clone run is ``clean_r2``.
