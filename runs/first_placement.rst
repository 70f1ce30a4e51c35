First placement of the RTL
==========================

This run placed the RTL with ``LANES`` at 6, through synthesis, floorplan, scan replacement, power grid, global placement from zone seeds, legalization and repair at the slow corner. Clocks are ideal, since the tree is not built yet.

Synthesis
---------

ORFS synthesis with the module hierarchy kept, ABC's area script (which maps for delay) and no adder cells gave 46,106 cells (3,116,289 um2 with the macros). The same flow gave 51,049 cells with ``LANES`` at 8. Both lie above the plan's 34,000, which counted generic gates.

Results
-------

.. code-block:: text

   floorplan: 567472 um2 of cells with 13096 flops as scan flops, 2657733 um2 of macros
   [INFO TAP-0005] Inserted 59615 tapcells.
   check_floorplan: PASS utilization: 45.60% of a 5721 x 1273 um core, target 45% +- 1.5
   [INFO RSZ-0098] No setup violations found
   timing: setup WNS 2.049 ns, TNS 0.000 ns at slow; hold WNS 0.005 ns at fast

============================  ==========================================
Figure                        Value
============================  ==========================================
Placed cells, sign-off count  49,912, with 2,266 repair buffers
Utilization at legalization   45.60%
Setup WNS, slow corner        +2.049 ns (``core_clk``), TNS 0
Register port, slow corner    +21.24 ns (``reg_rdata[10]`` output)
Hold WNS, fast corner         +0.005 ns (no hold repair yet)
Slices in their column        76%, 35%, 45% and 43% for pairs 0 to 3
Run time                      synthesis 77 s, place 135 s, repair 462 s
Early sign-off                SIGNOFF PARTIAL, 5 of 5 checks passed
============================  ==========================================

The worst setup path lies inside a lane, from ``g_slice[5].u_lane/mid_shift_x[2]`` to ``g_slice[5].u_lane/lane_valid``: 20 levels of the shift and range logic, 9.92 ns of arrival. The next paths end at ``u_input/pin_count[9]``, ``g_slice[2].u_lane/word_address[8]``, ``g_slice[0].u_bank/read_pointer[4]`` and the ``out_byte`` registers of banks 0 and 1, all with more than 2.1 ns of slack.

The early sign-off noted 12,892 scan data pins without a driver (the chains are not stitched yet), and that the two resets are timed by ``set_max_delay`` alone.

Diagnosis
---------

The picture shows the lane logic of slices 2 to 7 gathered below the tables, around the distribution root, and not in the read channels. The bank pipelines stay beside their banks. Each distribution leaf register is free to move, and the operation bus into a lane is much wider than the lane's bus to its bank, so the placer keeps the wide buses short and stretches the narrow ones across the strip. The setup slack hides this at placement, but the centre zone then holds the logic of six lanes, and the lane-to-bank paths cross a millimetre.

Fix
---

The next run holds the distribution leaf registers at the head of their read channel during global placement, as the plan's second hop requires, and frees them for legalization.
