Scan chains stitched at placement
=================================

This run is the first placement with the chains stitched. ``flow/scan_stitch.tcl`` runs inside the global placement stage, after the wide nets are buffered and before the database is saved, and the legalization and repair stages follow unchanged. The RTL is that of 2f293bc, and the netlist and floorplan are those of the leaf anchor run.

.. code-block:: text

   scan: chain 0 scan_in[0] to scan_out[0], 3223 flops (275 ctl_clk, 2948 core_clk), lockup latches 1, scan wire about 58.4 mm, columns 15/15/15 um
   scan: chain 1 scan_in[1] to scan_out[1], 3223 flops (3223 core_clk), lockup latches 0, scan wire about 49.5 mm, columns 15/15 um
   scan: chain 2 scan_in[2] to scan_out[2], 3223 flops (3223 core_clk), lockup latches 0, scan wire about 44.2 mm, columns 15/10 um
   scan: chain 3 scan_in[3] to scan_out[3], 3223 flops (3223 core_clk), lockup latches 0, scan wire about 40.4 mm, columns 10/15 um
   timing: setup WNS 1.936 ns, TNS 0.000 ns at slow; hold WNS 0.005 ns at fast
   utilization: utilisation_pct 45.60 (cells, taps and macros over the core)

The 12,892 flops split into four chains of exactly 3,223. Chain 0 starts with every ``ctl_clk`` flop at the west end and passes into ``core_clk`` through one ``dlxtn_1`` lockup latch, whose enable is the launching flop's own clock net. The ``core_clk`` flops are cut into four bands of equal count from north to south, and each chain runs east along the north half of its band and back west along the south half, so that both ends lie near the scan pins on the west edge. No chain ends on an early synchronizer stage. Ordering the same flops by instance name would have needed about 1,255 mm of scan wire against 192.5 mm.

==============================  ========================  =======================
Figure                          Unstitched (leaf anchor)   Stitched
==============================  ========================  =======================
Setup WNS, slow, ideal clocks   +1.938 ns                  +1.936 ns
Hold WNS, fast                  +0.005 ns                  +0.005 ns
Utilization (sign-off's count)  45.60%                     45.60%
Floorplan check                 38 of 38                   42 of 42
Repair stage time               669 s                      968 s (on a loaded machine)
==============================  ========================  =======================

The floorplan check now follows each chain from its ``scan_in`` through lockup latches to its ``scan_out`` and compares it with the chain file. Its fault case cuts chain 1 and fails 9 of 42 items. ``make scan-sim`` shifts a distinct 256-bit pattern through all four chains of a database's netlist in Icarus, with ``core_clk`` 10 ns behind ``ctl_clk`` so that the lockup latch is exercised, and ``make scan-sim-fault`` fails on a swapped, a cut and a bypassed link.

Not checked here: scan shift timing with a built tree, which the sign-off run judges in the ``shift`` mode.
