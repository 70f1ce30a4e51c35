Bank row against the global-routing grid
========================================

Trial ``bank_phase`` global-routed the clock-tree database of run ``route7`` (scripts of f28c068) again with the bank row moved down in met3 steps, in a scratch folder (not a clean clone), to find why the held driver nets of the bank tops' pins were routed round the bank's top edge. Each point is one ``global_route`` of the same placement; only the macros moved, with their keep-outs and pins.

Cause
-----

The global router's cells are 6.9 um square (15 met2 pitches) from the die origin, and ``global_route -grid_origin`` is ignored by this OpenROAD: the grid was 0, 6,900, ... in every try, and a grid made beforehand was overwritten. With the bank tops 4.69 um into a cell, the cell across the top edge keeps almost no vertical room above the macro, so the nets into the top pins (SRAM address and control) were sent round the bank.

Figures
-------

The excess is each top-pin net's guide length over its half-perimeter, summed per net; overflow counts global-routing cells over capacity.

==========================  =====================  ========  ================================  ===============
Shift                       Top edge in its cell   Overflow  Top-pin nets with a detour        Worst excess
==========================  =====================  ========  ================================  ===============
0                           4.69 um                6         64                                1,387 um
-1.36, -2.04 and -2.72 um   3.33, 2.65, 1.97 um    0         19 to 22                          about 460 um
-3.40 and -4.08 um          1.29 and 0.61 um       0         not counted                       53 to 76 um
==========================  =====================  ========  ================================  ===============

Fix
---

``flow/macros.tcl`` steps the row down in 0.68 um steps until the bank tops lie 0.5 to 1.5 um into a cell: five steps, 3.4 um, tops 1.29 um in (commit 4c8e9f6). The global-route stage checks the phase on the grid that the router built (``check_bank_phase`` in ``flow/route_common.tcl``) and stops outside 0.5 to 1.5 um; it was seen failing on the ``route7`` global routes ("bank0 top lies 4.690 um") and on a database without a grid.

What was not run
----------------

The logs of the trial were on a machine that was since replaced; the figures above are those written down while it ran. No detailed route was run at the trial's shifts; the first one at the new row is that of the clean-clone run.
