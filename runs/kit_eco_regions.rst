Kit-update ECO on the frozen database of clean_r2
=================================================

Run ``kit_eco_regions`` applied the kit update to the frozen final database of run ``clean_r2`` with ``make kit-eco-final`` in a second checkout of bb0bceb (build folder of its own, the frozen database copied in as ``ECO_SOURCE``). Its kit-update and placement stages printed the same figures as the ECO that ``make signoff`` of ``clean_r2`` had started on the same database, which was stopped in its routing stage to free the cores. The routing stage of this run stopped with signal 11 inside ``repair_timing`` in its second repair round, so no ECO database, GDS or ECO sign-off exists.

What the frozen database holds
------------------------------

.. code-block:: text

   timing: kit_frozen setup WNS -0.032 ns, TNS -0.032 ns at slow; hold WNS 0.055 ns, TNS 0.000 ns at fast
   kit_eco: banned instances: 0 clock pads, 340 data delay cells, 77 drive-1 clock cells, 0 mux4
   kit_eco: 340 data delay cells removed, 0 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 33 clkbuf_1 -> buf_1

On the updated rules the frozen block misses setup at ss by 0.032 ns (TNS -0.032 ns): the setup margin for the 10% capacitance rise is negative, though far smaller than the -0.489 ns of run ``corner_repair``. The 340 banned delay cells are the frozen block's hold buffers (``dlygate4sd3_1``); hold repair is redone with every banned cell marked dont_use.

Stages
------

.. code-block:: text

   eco_route: split 90 nets with slew over 0.85 ns by 101 sky130_fd_sc_hd__buf_8
   kit_eco: 300 new or resized cells
   timing: kit_placed setup WNS 0.067 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   cells: kit_placed 58429 standard cells, 718323 um2; 140 hold buffers, 776 um2 (0.11%)
   eco_route: 0 router markers after full, 40 min
   eco_route: 0 router markers and 0 antenna violations after antenna round 2 of full
   eco_route: extraction 1: 17 slew, capacitance or fanout misses, setup -0.203 ns at slow, hold 0.019 ns at fast, 0 markers, 0 antenna violations
   eco_route: split 13 nets with slew over 0.9 ns by 13 sky130_fd_sc_hd__buf_8
   eco_route: repair round 1: 15 new or resized cells, 30 nets to reroute
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup -0.182 ns at slow, hold 0.034 ns at fast, 0 markers, 0 antenna violations
   Signal 11 received

The split of slow nets by regions of loads (commit d9bf860) put 101 buffers on 90 nets before the reroute, against one a net before. After the full reroute 17 slew misses remained (47 on run ``kit_eco_reroute``), and one repair round took them to none.

Cause of the setup miss and of the crash
----------------------------------------

The one failing endpoint is the clock-gating check of ``u_vector/u_window_gate`` at ss on the updated rules. Its path starts at the core reset synchronizer's last stage in the west zone and runs through the reset's fanout tree, fifteen buffers of ``buf_8`` to ``buf_16``, to a ``nand3_1`` that forms the gate's enable: 10.4 ns from the launching clock pin. One of the buffers on it is an ECO split buffer (``slew_split5464``, 0.897 ns). The gate's clock pin stands ahead of its local tree, so it is clocked 1.58 ns before the synchronizer that launches the path (3.463 against 5.047 ns after the edge). ``repair_timing`` then stopped with signal 11 on this endpoint. Not yet tried: splitting the reset tree's net at a point that keeps the path to that gate short, or keeping clock-gating checks out of the repair and closing the path by sizing alone.

What was not run
----------------

No ECO final database, GDS, ECO sign-off or ECO hand-off views; the ECO level stays open.
