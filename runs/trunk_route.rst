Clock trunk, bank offset and the ECO stage
==========================================

This run rebuilt the floorplan with the banks at the pin-access offset, placed and stitched again, built the designed clock trunks, and went through global and detailed routing, the ECO stage, fill and GDS in ``build/route`` (RTL of 2f293bc, flow of 95c9d4e with ``flow/clock_trunk.tcl`` as it stood at 04:40 on the day of the run; the file was changed afterwards by a balancing rework that has not been routed). It was judged by the sign-off checks of the layout and of timing, in a run of their own, and by the project's own checks. DRC and LVS ran apart and had not ended when this record was written.

Clock trunks
------------

``flow/clock_trunk.tcl`` lays a trunk of ``clkbuf_16`` cells along the north band from the ``core_clk`` pin, with hubs at the quarter points and a tap for each region of about 350 sinks, and a small ``ctl_clk`` trunk from the west edge. Each tap's local tree is built by the tree builder on the listed tap nets, the SRAM clock pins hang on the local trees of their channels, and the groups are balanced by delay cells (``clkdlybuf4s``, 213 of them, named ``pad_<group>_<N>``).

.. code-block:: text

   clock_trunk: 12913 clock pins under the trunks
   clock_trunk: core_clk group means spread 0.066 ns at slow
   clock_trunk: core_clk group means spread 0.169 ns at fast
   timing: cts setup WNS 1.347 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast
   cells: cts 53907 standard cells, 690137 um2; 58 hold buffers, 587 um2 (0.09%)

==============================================  =======================  ======================
Figure                                          Stock tree (first pass)   Trunks
==============================================  =======================  ======================
Hold buffers after the tree                     495 (0.73%)               58 (0.09%)
Setup WNS after the tree, slow                  +0.375 ns                 +1.347 ns
Setup / hold WNS on the global routes           -0.745 / -0.059 ns        +0.058 / +0.046 ns
Port registers of core_clk from the mean, slow  1.95 ns (own check)       0.739 ns (own check)
Port registers of ctl_clk from the mean, slow   0.67 ns (own check)       0.561 ns (own check)
Hold buffers at the end                         1,161 (1.59%)             256 (0.35%)
==============================================  =======================  ======================

Note that the delay cells are among the cells that the kit update bans, so the ECO for it must balance the groups with other cells.

Routing and ECO
---------------

.. code-block:: text

   route: 145 DRC violations after detailed route
   route: 173 antenna violations after detailed route
   timing: eco_before setup WNS 0.747 ns, TNS 0.000 ns at slow; hold WNS -0.258 ns, TNS -1.510 ns at fast
   eco: 60 new or resized cells
   eco: 145 DRC violations and 178 antenna violations after the timing round
   eco: 290 DRC violations and 25 antenna violations after the antenna round
   timing: eco setup WNS 0.315 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast

The bank offset took the router's markers from 600 to 145. The ECO stage, now timing on SPEF from a session of its own, repaired the hold misses that extraction showed (-0.258 ns) with 60 cells, and its antenna round took the antenna nets from 178 to 25 at the cost of 145 more router markers around the new diodes.

Sign-off checks
---------------

``signoff run signoff/rubicon_sfp.toml --only slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,power,ir,structure,crossings,equiv`` on ``build/route/6_final.odb``, with the SDC of 0ddbc71. Passed: structure, equiv, crossings, placement, power, grid, ir, macros. Failed: antenna (25 nets, worst ratio 574 against 400 at ``g_slice[0].u_bank/u_sram/u_macro/wmask0[1]``). The func mode's timing reports were complete when this record was written, and the shift mode's were not:

.. code-block:: text

   func ss  setup  0.2040 ns  pix_valid to u_input/pin_count[9]
   func ss  setup  0.6162 ns  sfo_ready to g_slice[0].u_bank/out_byte[1]
   func ff  hold  -0.0060 ns  vec_data[12] to u_vector/pin_data[12]
   func ff  hold   0.0180 ns  scan_in[0] to u_regs/address_in[7]

The recovery path from the core reset synchronizer, which missed by 0.227 ns with the stock tree, has +1.93 ns, and the clock-gating check of the window gate passes, because the synchronizer is no longer clocked at the end of the tree.

Own checks on the same database: the shift simulation passes through all four chains (3,223 cycles each, 158 s), the reset X check passes on its netlist (233 s), the hold buffers are 0.35% of the cell area and the utilization 47.65%. The port-register check fails at ss: core_clk 0.739 ns (two registers, ``u_input/offer_frame`` the farthest) against 0.38 ns, ctl_clk 0.561 ns against 0.5 ns.

Later version of the trunk builder
----------------------------------

The committed ``flow/clock_trunk.tcl`` was reworked after this run: each balancing chain is headed by a ``clkbuf_16`` (a small delay cell at the end of a long branch had drawn up to 66 antenna diodes on one net, 620 in all), taps with 24 sinks or fewer drive them directly, and column hubs feed the channels beside the tables. On the earlier placement it gave, at the tree stage, flop arrivals spread over 0.218 ns at slow and 0.173 ns at fast (1.065 and 0.474 with the stock tree) and 36 hold buffers. At global route the spread grew to 1.099 ns at slow and the port-register check failed again (+0.685 ns, 29 registers), because two centre branches in the channel between bank 3 and the code table route at 0.43 to 0.47 pF against 0.12 to 0.15 pF estimated. A rebalance on global-route parasitics is the next step. This version has not been routed.
