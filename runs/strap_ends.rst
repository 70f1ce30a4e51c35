Run strap_ends: static IR drop with the supply fed at the strap ends
====================================================================

Sign-off's ``ir`` check feeds each supply net over the whole length of its block pins, which are the met5 straps across the core. A chip grid on sky130 has no layer above met5, so it can reach the straps along their length only with met5 of its own laid on them; otherwise it feeds them beside the block's west and east edges. This run measures that second case.

``make ir-strap-ends`` writes ``build/strap_feeds/frozen/rubicon_sfp_strap_ends.toml`` with ``scripts/write_strap_feeds.tcl``: the frozen level's configuration, included unchanged, and ``[power.sources]`` with one point at each end of every met5 strap that spans the core (16 on ``VDD``, 17 on ``VSS``; the two short ``VDD`` pieces over the table macros, at y 1,259.7 um, get no feed). It then runs ``signoff run ... --only power,ir --out build/strap_feeds/frozen/signoff``. This is not part of sign-off and changes no sign-off figure.

Database: the frozen ``build/route/6_final.odb`` of the release run ``rel3`` (``make signoff`` from a clean clone of c3caddd; every flow stage with ``rel2``'s figures and the routed picture equal to ``rel2``'s byte for byte), in a clone of 650c98b, 00:44 to 00:51 on seven cores. Power and IR rest on the SRAMs' typical-only views and are estimates.

.. code-block:: text

   strap feeds: VDD piece at y 1259.700 um, x 2595.920 to 3434.320 um, not fed
   strap feeds: VDD piece at y 1259.700 um, x 2352.720 to 2594.320 um, not fed
   strap feeds: VDD has 16 straps across the core, fed at 32 points
   strap feeds: VSS has 17 straps across the core, fed at 34 points
   PASS  power        4 of 4 items passed, 253 s
   PASS  ir           2 of 2 items passed, 393 s
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 34 points of power.sources
   drop/VDD  2.9809 % (at most 3), 53.7 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS  2.8769 % (at most 3), 51.8 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)

The ECO level, the same way (``make ir-strap-ends-eco`` on ``rel3``'s ECO database, 02:28 to 02:38, on one core beside other runs, so its check times are longer):

.. code-block:: text

   strap feeds: VDD has 16 straps across the core, fed at 32 points
   strap feeds: VSS has 17 straps across the core, fed at 34 points
   PASS  power        4 of 4 items passed, 520 s
   FAIL  ir           1 of 2 items passed, 638 s
   figures: power_mw=171.34
   drop/VDD  3.0018 % (at most 3), 54 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS  2.8969 % (at most 3), 52.1 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)

================================  ==============================  ==============================
Feed                              VDD                             VSS
================================  ==============================  ==============================
Frozen, whole strap (sign-off)    1.44 mV, 0.080% (``rel3``)      1.50 mV, 0.083% (``rel3``)
Frozen, strap ends only           53.7 mV, 2.98%                  51.8 mV, 2.88%
ECO, whole strap (sign-off)       1.51 mV, 0.084% (``rel3``)      1.52 mV, 0.084% (``rel3``)
ECO, strap ends only              54.0 mV, 3.002% (over 3%)       52.1 mV, 2.90%
================================  ==============================  ==============================

The worst point is bank 4, in the middle of the strip, 2.9 mm from either feed. The average drop on ``VDD`` is 34.2 mV. Each strap is 5.76 mm of 1.6 um met5 at 0.0285 ohm a square, about 103 ohm end to end, and carries about 6 mA, so the met5 alone accounts for almost all of the drop: fed at the ends, the block's own straps take nearly the whole 3% and leave nothing for the chip's grid; the ECO, at 1.3 mW more, goes 0.002 points over the limit on ``VDD``. Sign-off's verdicts stand on the whole-strap feed that the plan sets (the block's share counted from its met5 pins down). The integration guide (Supplies) tells how the chip should feed them.

Release 1.2 withdrew the whole-strap feed and ``make ir-strap-ends``. Its straps are 6.4 um wide and reach the die edges, and sign-off itself feeds them at their ends (runs ``grid_swap`` and ``rel4``).
