Clean clone with the fanout trees pulled toward their drivers
=============================================================

Run ``clean_r3`` was ``make signoff`` from a clean clone of 733fb02 with ``build/`` linked to an empty folder. It stopped in the global-route stage on the flow's own check of the clock groups.

Change under test
-----------------

On the frozen database of ``clean_r2`` timed with met1 to met4 capacitance raised by 10%, one endpoint missed setup at ss (-0.032 ns): the enable of the vector window's clock gate ``u_vector/u_window_gate/u_cell``, reached from ``u_regs/u_core_reset_sync/stage[1]`` through the synchronized reset's tree. The next endpoint had +0.63 ns. On the kit-update ECO's routes the same path missed by 0.182 ns. The reset's tree of ``buf_8`` has each buffer at the centre of its group, and the path ran from the driver at x = 117 um east to a branch buffer at x = 4,555 um and back west to the gate at x = 2,868 um. 733fb02 moved each tree buffer, top down, to the point of its sinks' bounding box nearest to the buffer or pin that feeds it. On the main build's global placement that took the reset's mean detour (path through the tree less the direct distance) from 944 um to 0 and its worst from 3,400 um to 0; for ``scan_en`` from 503 and 2,348 um to 0.

What happened
-------------

.. code-block:: text

   timing: placed setup WNS 1.904 ns, TNS 0.000 ns at slow; hold WNS 0.020 ns, TNS 0.000 ns at fast
   timing: cts setup WNS 1.637 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast
   clock_trunk: core_clk group means spread 0.322 ns at slow
   clock_trunk: ctl_clk group means spread 0.283 ns at slow
   timing: balanced setup WNS 0.996 ns, TNS 0.000 ns at slow; hold WNS -0.026 ns, TNS -0.071 ns at fast
   diodes: groute 2362 on 811 nets, at most 22 on one net (u_distribute/net1396)
   timing: groute setup WNS 0.096 ns, TNS 0.000 ns at slow; hold WNS -0.151 ns, TNS -1.651 ns at fast
   clock_trunk: gate_ctl_u_regs_u_register_gate          slow 3.199 ns, fast 1.219 ns, sdlclkp_4 {clkbuf_8 clkbuf_8 clkbuf_8}
   clock_trunk: ctl_clk group means spread 0.939 ns at slow
   Error: groute.tcl, 63 clock_trunk: group means spread above 0.45 ns: ctl_clk at slow (0.939 ns)

The register file's gated group had come to 2.514 ns at ss after the balancing and stood at 3.199 ns after the repairs on the global routes (the setup and hold repair, the antenna repair with 54 jumpers on 52 nets, and the slew repair with 58 buffers that followed it). The guides of the net below the gate's first buffer, ``clknet_0_u_regs/register_clock`` (9 pins in a box of about 85 x 300 um at the west end), grew from 1,187 um in ``5_0_grt_balanced.odb`` to 3,650 um in ``5_1_grt.odb``, and on global-route parasitics that buffer (``clkbuf_16``) drove 0.612 pF against 0.182 pF on the placement estimate.

Cause, as far as it was traced
------------------------------

With the pull, the upper levels of both trees gathered on their drivers' rows: for the reset, 18 of 32 level-1 buffers lay within 20 um of the driver's row (1 with centred buffers) and both level-2 buffers, one of them at the driver inside the register port; for ``scan_en``, 15 of 64 level-1 buffers (1 before) and all four level-2 buffers. Their long nets leave along those rows. The register port's clock net detoured in the incremental global routes of the repairs; that the gathered tree nets crowded its routing is the likely cause, not one traced net by net.

Decision
--------

The pull was withdrawn (cb14f28), and the trees keep their centred buffers. The reset path to the clock gate is left to the kit-update ECO's timing repair, which on the routed ECO database of ``clean_r2`` closed it by upsizing three cells (-0.182 to +0.039 ns in a trial session on the extracted routes, with buffer removal skipped, which had crashed there). The setup margin of the frozen block at +10% capacitance stays as measured on its database.
