Kit-update ECO with a full reroute
==================================

Run ``kit_eco_reroute`` applied the kit update to the final database of run ``table_group`` with the scripts merged in 582a756, in one build folder (not a clean clone): ``make kit-eco kit-eco-final``. No ECO sign-off was run, because the final stage stops on its own slew check.

Causes and fixes
----------------

* Crash. The earlier ECO stopped with signal 11 in ``grt::GlobalRouter::updateDirtyRoutes`` while it rerouted 722 nets. The crash needs both the timing repair and wires destroyed inside one incremental global route; without either, or with the trunk nets left out, the session ended cleanly. Wires are now destroyed only after ``global_route -end_incremental``.
* Routing. Rerouting only the 565 changed nets from the ECO placement in a new session stopped on three reset pins without an access point (DRT-1231), and after their nets were cleared left 3,529 router markers after ten iterations (3,197 shorts). Rerouting every signal net on the existing global routes gave no marker in 21 minutes, so the routing stage (``flow/eco_route.tcl``) does that. Its repair rounds are routed in the same session, where the trunk's wide segments keep their drawn width.
* Repair blind to long nets. After an edit the resizer timed each changed net with the wire-load model, read a 1.7 ns slew as passing, and one round took setup from +0.213 to -0.952 ns. Changed nets now get a placement estimate while every other net keeps its extraction.
* Slew that the kit breaks. The frozen block has 70 slew misses at ss on the updated rules, set by the wires' own resistance. Nets over 0.85 ns get one ``buf_8`` halfway to their loads before the reroute (116 nets), and nets over 0.9 ns in each repair round.

Results
-------

======================================  ==========================  ==========================
Figure                                  Frozen, updated rules       After the ECO
======================================  ==========================  ==========================
Setup WNS at ss, maximum rules          -0.494 ns                   +0.115 ns
Hold WNS at ff, minimum rules           +0.121 ns                   +0.036 ns
Banned instances                        380                         0
Router markers                          0                           0
Antenna nets                            0                           0
Slew misses at ss                       70                          47, worst 1.21 ns
Trunk nets on their rule                8                           8, every segment at the rule's width
======================================  ==========================  ==========================

.. code-block:: text

   kit_eco: 303 data delay cells removed, 0 at ports swapped to buf_2
   kit_eco: 45 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   kit_final: cells: 317 added, 303 removed, 83 resized, 4 moved; 58598 of 58905 frozen standard cells (99.48%) keep their place
   kit_final: setup WNS 0.115 ns at slow, hold WNS 0.036 ns at fast, 47 electrical misses, 0 antenna violations
   kit_final: FAIL 47 slew, capacitance or fanout misses

The routing stage took 75 minutes (first full route 21 minutes, two diode rounds, three repair rounds), the placement stage 177 s and the final stage 130 s. ``make kit-final-fault`` takes one trunk net off its rule, and the final checks fail on it.

What failed or was not run
--------------------------

* 47 slew pins at ss remain, on the scan-enable and reset tree nets, whose loads spread over 300 to 600 um, and on SRAM input nets that carry 15 diodes from the frozen route. One buffer halfway to the loads leaves long spans there. Clustering each net's loads with a buffer for each distant cluster is untried.
* No ECO GDS, ECO sign-off or ECO hand-off views exist yet, and the ECO has not run on the ``corner_repair`` database.
* During routing OpenROAD wrote congestion reports with garbled file names into the working folder, the same fault that the detailed-route stage met.
