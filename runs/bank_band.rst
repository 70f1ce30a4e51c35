Blocked pin band at the rotated banks
=====================================

After the bank offset, the detailed route of ``trunk_route`` still ended with 145 router markers, every one a met4 spacing marker between a net and a bank:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:g_slice\[1\].u_bank/u_sram/u_macro net:g_slice\[1\].u_bank/u_sram/net3028
       bbox = (1178.0200, 433.6100) - (1178.3700, 433.6500) on Layer met4

Cause
-----

The bank has no met4 within 0.62 um of its pin edges, so the router treats that band as a free vertical channel. The routed net above leaves pin ``din0[2]`` on the met4 track 0.12 um inside the east edge, runs one met3 pitch north inside the band, and jogs out to the track 0.34 um outside:

.. code-block:: text

   NEW met4 ( 1178520 432820 0 ) ( * 433500 )
   NEW met4 ( 1178520 433500 ) ( 1178980 * )
   NEW met4 ( 1178980 433500 ) ( * 434180 )

The wire's end passes the pin's slot in the macro's obstruction by 0.04 um and lies 0.35 um from the wide obstruction behind the band, where 0.4 um is needed. The sign-off DRC deck found its m4.1 edge pairs at the same places on the first pass, and the met4 run counts whole into the antenna ratio of the pin (0.06 um2 of gate). Every pin with a marker had exactly two, and they sat on 17% of the ``din0`` and 30% of the ``dout1`` pins. The router's pin access finds only planar access points on the banks (``#macroValidPlanarAp = 1998``, ``#macroValidViaAp = 0``) and places the via3 on the pin during routing, so the in-band run is an alternative that it is free to take.

Trials
------

Chip-level met4 blockages (``odb::dbObstruction_create``) in the band between the pins, from 0.21 to 0.70 um inside the edge, made it worse on the whole block: after six rounds, 510 shorts with the blockages and 151 spacing markers. The same band in the master's own obstructions gave 1,103 shorts with the banks after the second round. A reduced layout of one to four banks and the cells on their nets, routed for ten rounds, then showed why: a blockage that only overlaps the side of a wire is taken as a cost, and it must cover the centre line of the in-band track.

==========================  =======  ==============================  ================  =====
Blockage (banks 1 and 6)    Markers  Vertical met4 inside the band   Antenna nets      Time
==========================  =======  ==============================  ================  =====
none                        4        35 (34.7 um)                    22                315 s
from 0.21 um                132      45                              20                149 s
from 0.13 um                141      48                              20                135 s
from 0.11 um                0        0                               21                36 s
from 0.00 um                0        0                               21                44 s
==========================  =======  ==============================  ================  =====

The router options ``-via_access_layer met4`` and ``-min_access_points 6`` changed nothing (4 and 2 markers). A via3 and met3 stub written into each net before routing was kept, but the router then took those nets as routed and left 144 of 176 open. Moving the banks 0.23 um east put the via3 on met3 blockage (228 markers), so the offset stays.

Fix
---

``flow/views.tcl`` adds 105 met4 rectangles to the obstructions of the bank's run-time LEF, from 0.11 to 0.62 um inside both pin edges, with a window of the pin's width and 0.30 um on each side of every met4 pin. The band holds no metal of the macro, so the abstract hides nothing, and every stage and sign-off read the same view. A wire on the track 0.34 um outside the edge keeps 0.30 um from the blockage. Most pins are now reached by a via3 on the pin at the track 0.12 um inside the edge with met3 outwards, and the rest by a straight met4 stub of 0.7 to 3.2 um out of the bank.

=====  ====================  ====================
Round  Without the band      With the band
=====  ====================  ====================
0      28,010                27,352
1      10,017                9,423
3      1,173                 1,058
4      229                   127
9      145                   0
=====  ====================  ====================

Both columns route ``trunk_route``'s global route for ten rounds (the band added to the master in the database, 3,888 s with 4 threads on a loaded machine).

Open
----

The route with the band left 197 nets over the antenna ratio against 173 without it. The extra ones are met4 ratios at bank input pins of 1,100 to 3,400, from met4 runs away from the bank that reach the pin through met3. The ECO stage's antenna rounds are left to protect them. DRC and LVS were not run on this trial route.

A whole run of the flow with the band (``band_route``, the earlier trunk builder, hold repaired to 0.2 ns at global route) was stopped in the global route's hold repair. On its global routes before repair, setup was -0.445 ns and hold -0.330 ns, and 4,981 endpoints lay under the 0.2 ns margin, so the margin was set back to 0.1 ns.
