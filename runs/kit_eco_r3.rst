Kit-update ECO with buffer removal skipped
==========================================

Run ``kit_eco_r3`` was ``make eco-signoff`` at cb14f28 in a second checkout on the frozen database of run ``clean_r2``, the same source as run ``kit_eco_regions``. Against that run it has the padding fix of the legalization (73d22d3) and ``repair_timing -skip_buffer_removal`` in the routing rounds (733fb02).

The placement stage gave the same figures as ``kit_eco_regions`` (frozen database on the updated rules: setup -0.032 ns at ss; after the stage +0.067 ns, hold +0.050 ns, 140 hold buffers). The routing stage:

.. code-block:: text

   eco_route: 0 router markers after full, 34 min
   eco_route: 0 router markers and 0 antenna violations after antenna round 2 of full
   eco_route: extraction 1: 17 slew, capacitance or fanout misses, setup -0.203 ns at slow, hold 0.019 ns at fast, 0 markers, 0 antenna violations
   eco_route: repair round 1: 15 new or resized cells, 30 nets to reroute
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup -0.182 ns at slow, hold 0.034 ns at fast, 0 markers, 0 antenna violations
       final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.313 |        0.0 |        0.0 |      0 | u_vector/u_window_gate/u_cell/GATE
   eco_route: extraction 3: 0 slew, capacitance or fanout misses, setup -0.115 ns at slow, hold 0.034 ns at fast, 0 markers, 0 antenna violations
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.332 |        0.0 |        0.0 |      0 | u_vector/u_window_gate/u_cell/GATE
   eco_route: extraction 4: 0 slew, capacitance or fanout misses, setup -0.064 ns at slow, hold 0.034 ns at fast, 0 markers, 0 antenna violations
   eco_route: WARNING misses remain after 4 extractions
   kit_final: cells: 321 added, 340 removed, 87 resized, 9 moved; 58201 of 58550 frozen standard cells (99.40%) keep their place
   kit_final: FAIL setup WNS -0.064 ns at slow

The crash of ``kit_eco_regions`` did not recur: with buffer removal skipped, each round upsized cells on the one missed path (the enable of ``u_vector/u_window_gate/u_cell``, behind the synchronized reset's tree). Each repair stopped at about +0.3 ns on its estimate, and the next extraction read 0.40 to 0.43 ns less, so three rounds took the endpoint only from -0.182 to -0.064 ns. The final stage stops on a negative setup slack, so this run has no ECO GDS and no ECO sign-off.

Fix: the routing rounds now repair setup to 0.45 ns on their estimate (d23d7f7), which on the updated rules reaches that endpoint alone (the next one has +0.63 ns on the frozen database).
