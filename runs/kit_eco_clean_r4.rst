Kit-update ECO of the frozen database of clean_r4
=================================================

The ECO level of run ``clean_r4`` ran inside its ``make signoff``, beside the frozen level's sign-off, from 08:24 to 11:03, and stopped in its routing stage. Its placement stage ran at cb14f28 and its routing stage at d23d7f7 (routing rounds repairing setup to 0.45 ns on their estimate; see ``runs/clean_r4.rst`` for the pulls).

Placement stage
---------------

.. code-block:: text

   timing: kit_frozen setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS 0.052 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 335 data delay cells, 76 drive-1 clock cells, 0 mux4
   kit_eco: 335 data delay cells removed, 0 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   timing: kit_replaced setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS -0.117 ns, TNS -1.912 ns at fast
   kit_eco: 294 new or resized cells
   timing: kit_placed setup WNS 0.184 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   cells: kit_placed 58317 standard cells, 717930 um2; 116 hold buffers, 647 um2 (0.09%)

Routing stage
-------------

.. code-block:: text

   eco_route: 1 router markers after full, 37 min
   eco_route: 1 router markers and 0 antenna violations after antenna round 1 of full
   eco_route: extraction 1: 11 slew, capacitance or fanout misses, setup -0.110 ns at slow, hold 0.028 ns at fast, 1 markers, 0 antenna violations
   eco_route: split 23 nets with slew over 0.9 ns by 28 sky130_fd_sc_hd__buf_8
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.017 |        0.0 |        0.0 |      1 | u_vector/u_window_gate/u_cell/GATE
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.510 |        0.0 |        0.0 |      0 | u_vector/admit_rows\[2\]$_DFF_PN0_/D
   eco_route: repair round 1: 29 new or resized cells, 53 nets to reroute
   eco_route: 1 router markers and 0 antenna violations after antenna round 1 of round1
   eco_route: extraction 2: 8 slew, capacitance or fanout misses, setup -0.340 ns at slow, hold 0.028 ns at fast, 1 markers, 0 antenna violations

Rounds 2 and 3 and the end of the stage:

.. code-block:: text

   eco_route: split 7 nets with slew over 0.9 ns by 12 sky130_fd_sc_hd__buf_8
   eco_route: repair round 2: 17 new or resized cells, 26 nets to reroute
   eco_route: extraction 3: 3 slew, capacitance or fanout misses, setup -0.272 ns at slow, hold 0.028 ns at fast, 1 markers, 0 antenna violations
   eco_route: split 4 nets with slew over 0.9 ns by 5 sky130_fd_sc_hd__buf_8
   eco_route: repair round 3: 7 new or resized cells, 13 nets to reroute
   eco_route: extraction 4: 3 slew, capacitance or fanout misses, setup -0.073 ns at slow, hold 0.028 ns at fast, 1 markers, 0 antenna violations
   eco_route: WARNING misses remain after 4 extractions
   Error: eco_route.tcl, 301 eco_route: 1 router markers and 0 antenna violations remain
   flow: eco_route FAILED after 9070 s

The ECO level of ``clean_r4`` therefore has no final database, GDS, sign-off or views, and ``make signoff`` of ``clean_r4`` ended with ``eco-signoff`` failed.

The one router marker is a met1 spacing marker between two nets of ``g_slice[6].u_lane`` at (5,045.8, 1,034.9) um; the routing rounds did not clear it.

Cause of the setup miss
-----------------------

On the round-1 database with the slow extraction of extraction 2 (a session of its own, ``report_checks`` at ss with the functional SDC), the one missed endpoint is again the enable of the vector window's clock gate, behind the synchronized reset's tree:

.. code-block:: text

        6    0.392    0.486    0.567   13.077 ^ load_slew788/X (sky130_fd_sc_hd__buf_16)
                      1.023    0.472   13.549 ^ slew_split5616/A (sky130_fd_sc_hd__buf_8)
        1    0.010    0.069    0.461   14.010 ^ slew_split5616/X (sky130_fd_sc_hd__buf_8)
        3    0.044    0.127    0.232   14.242 ^ slew_split5422/X (sky130_fd_sc_hd__buf_8)
       13    0.198    0.492    0.527   14.772 ^ reset_n_buffer_1_443/X (sky130_fd_sc_hd__buf_8)
                                        -0.340   slack (VIOLATED)

The ECO's split of slow nets puts one buffer at the centre of each group of far loads. On this net the driver ``load_slew788`` stands near x = 4,035 um and the group's buffer ``slew_split5616`` at x = 2,931 um, so the split leaves a wire of about 1,100 um in front of the new buffer (1.023 ns of slew at its input, 0.472 ns of wire), and the next round's split put a second buffer behind it. The repair then timed the new nets on the placement estimate, which read the endpoint at +0.017 ns before and +0.510 ns after one upsize, 0.85 ns better than the extraction that followed. The split removes the slew miss at the far loads but not the long wire, which it moves in front of its own buffer. A split that buffers along the route from the driver (repeaters at the wire's length limit), or repair_design's own wire buffering on the changed nets, would address the cause; neither was tried in this session.
