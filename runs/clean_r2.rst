Clean clone at the blocked tables' gap
======================================

Run ``clean_r2`` was ``make signoff`` from a clean clone of 29278bc with ``build/`` linked to an empty folder, started at 21:40. Through the detailed route it ran unchanged. Its ECO stage then added 19 hold buffers and left 131 router markers, so that stage was stopped, fixed in 4b1b5c5, and ``make signoff`` was started again in the same clone after ``git pull``: every stage up to the detailed route was found up to date by the content of its inputs, and the ECO stage, fill, GDS, the whole ``signoff run``, the own checks and the kit-update ECO ran at 4b1b5c5. The frozen level is therefore not a single clean-clone run of one commit.

Flow figures
------------

=====================  ==========================================================  ======================
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ======================
Synthesis              46,285 cells                                                 95 s
Placement              setup +1.904 ns at ss, hold +0.020 ns                        159 s (global)
Clock tree             groups 0.166 ns apart at ss, 0.092 ns at ff; setup +1.650,  
                       hold +0.051 ns with 77 hold buffers; the tables' group
                       holds 18 sinks, all above the tables
Global route           0 overflow; bank tops 1.290 um into their cells; groups      about 25 min
                       0.245 ns apart at ss, 0.118 ns at ff; setup +0.424 ns,
                       hold -0.044 ns; 361 hold buffers (0.50%)
Detailed route         0 markers; 74 antenna nets, 0 after two rounds; corner       about 110 min
                       extraction: 12 slew misses, setup +0.746, hold -0.039 ns;
                       one repair round (11 nets split, 14 cells), then 0 misses,
                       setup +0.545 ns at ss, hold +0.066 ns at ff
ECO stage (4b1b5c5)    the same figures on its own corner extractions; nothing      4 min
                       to change
=====================  ==========================================================  ======================

The run shared the machine with a CI run for about its first half hour.

ECO stage at 29278bc
--------------------

.. code-block:: text

   timing: eco_before setup WNS 1.018 ns, TNS 0.000 ns at slow; hold WNS 0.044 ns, TNS 0.000 ns at fast
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 131 DRC violations and 4 antenna violations after the timing round
   eco: WARNING 131 DRC violations remain

The stage timed on the flow's nominal extraction, which read 22 ps less hold than the corner extractions (+0.044 against +0.066 ns), and its trigger was 0.06 ns. Its routing round in a new session reads the trunk's wide wires at the default width: 128 met3 spacing markers and 3 shorts, all on the trunk and branch nets of the north band. The stage now extracts as sign-off does and acts only on a negative slack (4b1b5c5).

Sign-off of the frozen level
----------------------------

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1243 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.85355 ns (at most 0.5), u_input/pin_gray[1]$_DFF_PN0_/CLK at 5.277, mean 4.424; 1 of 181 port registers over
   SIGNOFF FAIL rubicon_sfp (not signed off): 29 passed; failed: clocks; open: record; not applicable: frozen, rebuilt, levels

Every other check passed, among them slack, electrical (no slew, capacitance or fanout miss), antenna, routing (0 markers), DRC, LVS, gatesim (24 of 24), IR and power.

==================================  ================================================
Figure                              ``clean_r2``, from ``report.json``
==================================  ================================================
Setup WNS, func                     +0.545 ns ss, +3.637 ns tt, +4.288 ns ff
Setup WNS, shift                    +10.489 ns ss, +11.418 ns tt, +11.860 ns ff
Hold WNS, func and shift            +0.237 ns ss, +0.112 ns tt, +0.064 ns ff
core_clk insertion (mean)           4.424 ns ss, 2.488 ns tt, 1.661 ns ff
ctl_clk insertion (mean)            1.915 ns ss, 1.063 ns tt, 0.712 ns ff
Clock-pin slew at tt                104.8 ps
Port skew                           0.854 ns at ss (0.5 allowed)
Clock power                         34.3 mW of 170.1 mW (estimate)
IR drop                             1.344 mV, 0.075% (estimate)
Cells                               46,275 synthesized, 58,550 placed
Utilization                         47.34%
Wire                                3,714,918 um, 441,499 vias
==================================  ================================================

Own checks: the scan shift passed through all four chains (3,225, 3,224, 3,224 and 3,224 flops), the reset check passed on the RTL and on the final netlist, hold buffers are 0.50% of the standard-cell area (362), utilization 47.34%. The port-register check failed at ss: ``u_input/pin_gray[1]`` +0.854 ns and seven more over 0.380 ns (``u_drain/credit[0]`` to ``credit[4]``, ``u_input/pin_frame_start`` and ``pin_valid``, +0.453 to +0.472 ns); at ff the farthest is +0.293 ns, and ``ctl_clk`` is within 0.041 ns.

Cause of the port-register misses
---------------------------------

All eight registers hang on the local tree of the leaf group ``centre_west_1``, in the column between bank 3 and the code table. That group's sinks reached from below y = 780 um up to the north band at 1,257 um, so the tree builder put its first buffer at y = 996 um and the branches came back down about 150 um to the registers near y = 780 um. ``pin_gray[1]``, in the north band 10 um west of the code table, outside the tables' span that defined the tables' group, got a far-sink buffer of its own on top. Commit 6fa8e28 counts the north band above the tables across the whole centre zone into the tables' group. On the same placement, in the main build (not a clean clone), the tables' group took 19 sinks, the groups came 0.259 ns apart at ss on the global routes, and after the detailed route (before its repair round) the own port-register check on the corner extractions passed:

.. code-block:: text

   port_clocks: core_clk slow: 181 port registers, insertion 4.204 to 4.682 ns, spread 0.478 ns
   port_clocks: PASS core_clk slow: farthest port register +0.266 ns from the mean (u_regs/work_offset[4]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS core_clk fast: farthest port register +0.106 ns from the mean (u_regs/work_offset[4]$_DFFE_PN0P_), 0 outside 0.380 ns
   port_clocks: PASS ctl_clk slow: farthest port register +0.015 ns from the mean (u_regs/write_data_in[15]$_DFF_PN0_), 0 outside 0.500 ns

All eight registers of the miss, the drain credits included, then lie within 0.25 ns of the mean, since the column's group no longer reaches up to the north band.

The main build's detailed-route stage then stopped in its first repair round: after legalizing the 9 new or resized cells with every other cell locked, ``check_placement`` failed its padding check on two ``conb_1`` tie cells of bank 2's write mask (``sram_drive_bank2_wmask0_1`` and ``_2``, 2.3 um apart, both locked), DPL-0033. The same round had passed on ``clean_r2``. The cause is not yet found, so that layout has no sign-off run.
