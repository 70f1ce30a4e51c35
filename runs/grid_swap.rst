Run grid_swap: the widened met5 grid on release 1.1's layout
============================================================

Release 1.1 fed sign-off's IR check along the whole length of every met5 strap, which no chip can do on sky130, since met5 is the top metal. Fed at the two ends, its 1.6 um straps dropped 53.7 mV (2.98%) on ``VDD`` in the frozen block and 54.0 mV (3.002%) in the ECO (run ``strap_ends``). The grid now has 6.4 um straps, each widened away from the other strap of its pair with the 1.8 um gap kept, running to the die's west and east edges, and sign-off feeds each net at the two ends of every strap (``signoff/rubicon_sfp.feeds.toml``). The width is derived in the specification (Supply grid).

The met1 rails and the met4 straps do not change, and signals stay on met1 to met4, so the grid was judged first on release 1.1's routed databases. ``make grid-swap`` (``scripts/grid_swap.tcl``) removes the supply wiring and pins of a final database and lays the grid of the pdn stage (``flow/pdn_grid.tcl``) again. Every met1 to met4 shape and via of the grid comes back in the same count, and only the met5 shapes and the size of the via4 arrays change:

.. code-block:: text

   pdn: regular met5 pairs at a pitch of 84.830 um, 6.400 um wide, the first centred at 83.245 um
   grid swap: VDD met4                    87 shapes before,      87 after
   grid swap: VDD met5                    18 shapes before,      18 after
   grid swap: VDD via met3-met4         6961 shapes before,    6961 after
   grid swap: VDD via met4-met5          490 shapes before,     490 after
   grid swap: VSS met5                    17 shapes before,      17 after
   grid swap: VSS via met4-met5          528 shapes before,     528 after

Databases: the frozen and ECO final databases of the release run ``rel3``, at db0d3f0, on four to eight cores beside other work. Power and IR rest on the SRAMs' typical-only views and are estimates.

.. code-block:: text

   strap feeds: VDD has 16 straps from edge to edge, fed at 32 points, and 2 pieces joined through met4
   strap feeds: VSS has 17 straps from edge to edge, fed at 34 points, and 0 pieces joined through met4
   PASS  ir           2 of 2 items passed, 527 s
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 34 points of power.sources
   drop/VDD  1.0121 % (at most 3), 18.2 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS  0.96883 % (at most 3), 17.4 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   strap_currents: VDD largest end 4.411 mA (east end of the strap at y 306.020, 2 via4 cuts); strap 65.088 mA (10.17 mA/um x 6.400 um); via4 array 29.880 mA (3 x 4 cuts x 2.49 mA)
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.411 mA (VDD east end at y 306.020)

=================================  ====================================  ================================
Fed at the strap ends              Release 1.1, 1.6 um (``strap_ends``)  New grid, 6.4 um (``grid_swap``)
=================================  ====================================  ================================
Frozen, VDD                        53.7 mV, 2.98%                        18.2 mV, 1.01%
Frozen, VSS                        51.8 mV, 2.88%                        17.4 mV, 0.97%
ECO, VDD                           54.0 mV, 3.002%                       18.3 mV, 1.02%
ECO, VSS                           52.1 mV, 2.90%                        17.6 mV, 0.98%
Largest strap-end current, frozen  3.98 mA (strap rated 16.3 mA)         4.41 mA (strap rated 65.1 mA)
Largest strap-end current, ECO     4.01 mA                               4.43 mA
=================================  ====================================  ================================

The estimate of the specification for four times the width was 1.03% for the ECO's ``VDD``; the run gives 1.02%. The worst point stays at bank 4, in the middle of the strip. The end currents of each net add up to its total current (94.46 mA frozen, 95.22 mA ECO, the power at 1.8 V), and the four straps over the bank ring bars carry the most.

The frozen database with the new grid, streamed again by ``make gds-only``, passed sign-off's ``grid``, ``routing`` and ``drc`` checks, which cover the widened met5 and the larger via4 arrays:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 96 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1866 s
           note: density was not checked

The ECO database with the new grid was not run through DRC here; the release run checks both levels in full.
