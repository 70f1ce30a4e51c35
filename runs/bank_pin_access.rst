Pin access at the rotated banks
===============================

The first detailed route (the unstitched database of the antenna-first global route, ``DROUTE`` at its default of 64 rounds) stalled near 600 violations from its fifth round on, while each round took longer (6 min 20 s for the tenth). It was stopped in the eleventh round. Every violation lay on a bank edge, and every edge had some.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25885.     (round 0)
   [INFO DRT-0199]   Number of violations = 655.       (round 5)
   [INFO DRT-0199]   Number of violations = 602.       (round 10)
   violation type: NS Metal
       srcs: net:g_slice\[7\].u_bank/read_data\[6\]
       bbox = (5219.1600, 523.0700) - (5219.3100, 523.2600) on Layer met4

Cause
-----

The banks' signal pins are met4 rectangles 0.38 um wide and 1.06 um deep on the master's short edges. Once the bank is turned by 90 degrees they are short horizontal stubs on a vertical layer, and the router finds only planar access to them (``#macroValidPlanarAp = 1998``, ``#macroValidViaAp = 0``). A via3 on the edge overlaps the pin by 0.15 um (NS Metal). A via or jog deeper in the pin reaches the macro's met3 blockage, which runs from 0.62 to 0.76 um inside the edge, or the met4 blockage behind it, which counts as wide metal and needs 0.4 um. Access works only where a met4 track or half track lies 0.09 to 0.13 um inside the edge.

Trial
-----

A copy of the global route kept one or two banks and the cells on their nets, moved the banks in x, routed them again and ran five rounds of detailed routing. Violations per edge by the distance of the nearest track or half track inside the edge, which repeats every 0.46 um:

===========================  ==================
Distance inside the edge     Violations an edge
===========================  ==================
0.00 to 0.07 um              22 to 40
0.08 um                      19 to 25
0.09 to 0.13 um              5 to 11
0.14 to 0.44 um              31 to 62
===========================  ==================

A bank is 416.54 um wide, 0.24 um above a multiple of 0.46 um, so a west edge 0.34 um above a multiple of 0.46 um puts a track 0.12 um inside both edges. Two banks moved so routed with 3 violations after 20 rounds (149 as placed), and all eight with 140 after five rounds. With all eight the count rose again to 294 in later rounds, on wrong-way met4 jogs from vias outside the macro whose ends reach 0.04 um into the wide-metal zone of the blockage. That second cause is not solved.

Fix
---

``strip_plan`` in ``flow/common.tcl`` now starts each bank zone at the first x that is 0.34 um above a multiple of 0.46 um, which moved every bank 0.12 um west of the earlier plan. The tables and the other zones are unchanged. The router's via-in-pin options (``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``) changed nothing in the trial.

The second cause is treated in the record of the blocked pin band.
