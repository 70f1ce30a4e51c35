Distribution leaves held in the read channels
=============================================

The first placement of the RTL put the lanes of slices 2 to 7 around the distribution root below the tables (see the first placement record). This run holds the 634 leaf flops of ``u_distribute`` (``g_branch[b].g_leaf[k]``) in a 60 um cloud at the head of read channel ``b``, 40 um above the bank row, during global placement, and seeds the branch flops halfway between the root and the read channel. Both are free again for legalization and repair.

.. code-block:: text

   place: 46096 cells seeded in their zones, 634 distribution leaf flops held
   legalize: slices 0 and 1, 5703 of 5705 cells (100%) in their column x 10.12 to 1226.59
   legalize: slices 2 and 3, 9401 of 10654 cells (88%) in their column x 1226.59 to 2347.15
   legalize: slices 4 and 5, 10652 of 10654 cells (100%) in their column x 3442.64 to 4562.97
   legalize: slices 6 and 7, 10648 of 10648 cells (100%) in their column x 4562.97 to 5731.14
   timing: setup WNS 1.938 ns, TNS 0.000 ns at slow; hold WNS 0.005 ns at fast

============================  =======================  =======================
Figure                        Seeds only               Leaves held
============================  =======================  =======================
Slices in their column        76%, 35%, 45%, 43%       100%, 88%, 100%, 100%
Setup WNS, slow corner        +2.049 ns                +1.938 ns
Setup TNS                     0                        0
Hold WNS, fast corner         +0.005 ns                +0.005 ns
Repair buffers                2,266                    3,165
Slew and capacitance misses   12 (by 0.01 ns)          0
Design area with macros       3,354,910 um2            3,364,772 um2
Repair time                   462 s                    669 s
============================  =======================  =======================

The slew misses went away with ``-slew_margin 5 -cap_margin 5``, not with the leaves. The picture (``rubicon_sfp_placed.png``) now shows each pair's lanes at the head of its read channel, the bank pipelines down the channel and the output byte registers in the south band.

The worst setup path is now ``sfo_ready`` to ``g_slice[0].u_bank/read_pointer[4]`` and the ``out_byte`` registers of bank 0, 9.66 ns of arrival for 11.60 ns required. It carries the live ready from the south centre pin to the westmost byte, about 2.3 mm, through four buffers and eight gates of the read pointer's increment. The lane paths have more than 2.3 ns of slack.

From a clean build, ``make ci-flow`` (synthesis, every stage through repair, the floorplan check and its fault case, and the early sign-off) took 20 min 26 s on 8 threads, of which 11 min in repair and 6 min in the early sign-off, which judged the taps of 50,811 cells in 282 s. The run gave the same figures as above.

.. code-block:: text

   SIGNOFF PARTIAL rubicon_sfp (not signed off): 5 passed
   check_floorplan: 38 passed, 0 failed
   check-floorplan-fault: 31 passed, 7 failed

``signoff run --only crossings`` on this database, with the register port entries taken from its first report, passed 8 of 8 items.

Not checked: hold at placement (no hold repair before the clock tree), routing congestion, and the 12% of slices 2 and 3 outside their column, which lie in the centre zone next to bank 3.
