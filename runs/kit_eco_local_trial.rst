Trial kit_eco_local: the ECO routing only the changed nets
==========================================================

The ECO's routing stage routes every signal net afresh on the frozen global routes, so 21,081 of the 54,690 frozen nets whose pins it does not touch come out with different wires (record ``runs/rel3.rst``). This trial tried the alternative that the ECO was asked for: keep the frozen wires of every untouched net and route only what changed.

``KIT_ECO_REROUTE = changed`` (``flow/eco_route.tcl``; the default, ``all``, is the stage as released) clears the wires of the nets whose pins the placement stage changed (``changed_nets.txt``, written by ``flow/kit_eco.tcl``) and of the nine trunk nets on a non-default rule, which a new router session reads at the layer's default width, and keeps every other wire. The router then routes afresh, at most twice, the nets of any pin without an access point (DRT-1231) and of its markers.

Run: ``make kit-eco KIT_ECO_REROUTE=changed`` in a clone of f144d4d with the flow changes of the commit that adds this record, on copies of ``rel3``'s frozen database, kit and views, six threads on cores 8 to 14 beside other runs: the placement stage 02:31 to 02:39, the routing stage from 02:39 until it was stopped at 03:11. The placement stage repeated ``rel3``'s figures exactly (462 new or resized cells, 779 nets with changed pins, setup +0.627 ns at slow, hold +0.050 ns at fast, 138 hold buffers), so the extra file that it writes changes nothing else.

.. code-block:: text

   eco_route: wires of 0 changed nets and 9 nets on a non-default rule cleared, 54118 nets keep their frozen wires
   [ERROR DRT-1231] Pin g_slice\[5\].u_lane/in_x\[5\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin g_slice\[4\].u_bank/merge_sweep$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_input/issue_x\[0\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_vector/frame_active$_DFF_PN0_/RESET_B does not have access point
   eco_route: 8715 router markers after full, 25 min
   eco_route: 2230 nets of the markers routed afresh: ...
       Completing 100% with 15918 violations.

The placement stage had already left the 779 changed nets without wires. The router stopped three times on reset pins of untouched flops without an access point; each time the stage routed that reset net afresh and started again. The fourth start ran all ten iterations and ended at 8,715 markers: 8,163 shorts, 550 spacing markers and 2 cut shorts, on met2 (3,321), met1 (3,239), met3 (1,326) and met4 (827). Many shorts lie between two nets that both kept their frozen wires (``scan_en_branch_0_1`` against ``u_regs/net4455`` on met1, for one), so the router in a new session does not take the frozen wires as they were drawn. With the 2,230 nets of the markers cleared, the next start's first iteration ended at 15,918 markers. The trial was stopped there as not converging, as run ``kit_eco_reroute`` had been at 3,529 markers.

The same router on the unchanged frozen database
-------------------------------------------------

``scripts/reroute_session_check.tcl`` (04:22 to 04:44, six threads) loads ``rel3``'s frozen final database in a new session, routes it globally for guides, clears the nine ruled nets as above and runs two iterations of the detailed router, clearing the net of any pin without an access point and starting again:

.. code-block:: text

   reroute_check: wires of 9 ruled nets cleared
   reroute_check: g_slice\[5\].u_lane/in_x\[5\]$_DFF_PN0_/RESET_B has no access point, reset_n_branch_0_313 cleared
   reroute_check: g_slice\[4\].u_bank/merge_sweep$_DFF_PN0_/RESET_B has no access point, reset_n_branch_0_283 cleared
   reroute_check: u_input/issue_x\[0\]$_DFFE_PN0P_/RESET_B has no access point, reset_n_branch_0_153 cleared
   reroute_check: u_vector/frame_active$_DFF_PN0_/RESET_B has no access point, reset_n_branch_0_230 cleared
   reroute_check: 64 markers after two iterations, start 4

The same four reset pins lose their access points with no edit at all, so those stops come from the new session, not from the ECO. The unchanged database, after the same four starts, ended its first two iterations at 105 and 64 markers (46 spacing markers and 18 shorts at the end); the trial's fourth start ended its first two at 14,464 and 9,945. The new session alone explains the access-point stops and some tens of markers; the ECO's edits under the kept wires cause nearly all of the trial's.

Not tried: the approach of holding the untouched nets as special wires in a scratch session from the DEF and splicing the changed nets' routes back, which keeps every other wire by construction. The released ECO keeps routing every net afresh, and this stays open in the README.
