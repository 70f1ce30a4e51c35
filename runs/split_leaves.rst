Split leaf nets and the repair on corner extractions
====================================================

Run ``split_leaves`` took the placement of run ``table_group`` through the clock tree, global and detailed routing with the scripts of commit c6028ab, in one build folder (not a clean clone). It stopped in the detailed-route stage, after routing, at the first step of the new repair on corner extractions. No sign-off run was made on it.

Causes found on ``table_group``
-------------------------------

* Clock-pin slew at tt (340 ps on 15 pins). The tree builder stops splitting a region once it holds 15 sinks. In the sparse groups its last nets ran 300 to 460 um, and one register of bank 6 (``fifo_byte[8]``) hung on a branch net 780 um from its driver. The clock stage now splits every local tree net with a register over 150 um from its driver into regions of at most 120 um, each fed by a ``clkbuf_8`` (11 nets, 36 buffers here). The worst clock-pin slew at ss on placement estimates fell to 0.158 ns, on the ``ctl_clk`` register nets.
* Slew at ss (10 pins, 1.175 ns). The slow pins carry no diode. They end buffer-to-buffer nets of ``u_coder`` and ``u_distribute`` whose Steiner length is about 450 um, but whose routes detour round bank 3 to about 1,900 um, partly on met1 and met2. The global routes' estimate read 0.62 to 0.80 ns there, the flow's nominal extraction about 1.0 ns and sign-off's maximum rules 1.03 to 1.18 ns. The detailed-route stage now extracts its routes with the slow corner's maximum and the fast corner's minimum rules and repairs what they miss in the same session.
* Port registers (own check, 0.547 ns). The check timed the routed database on the global routes' estimate. On the corner extractions the same register lies 0.279 ns before the mean and the farthest 0.286 ns after it, equal to sign-off's port-skew item, so the check now extracts first.

Results
-------

======================================  ==================  ==================
Figure                                  ``table_group``     ``split_leaves``
======================================  ==================  ==================
Group means at ss, clock stage          0.162 ns            0.165 ns
Group means at ss, global routes        0.360 ns            0.395 ns
Setup / hold, global routes             +0.299 / +0.150 ns  +0.333 / +0.136 ns
Hold buffers                            0.44% (319)         0.43% (313)
Antenna nets after detailed route       93, 0 in 3 rounds   92, 0 in 2 rounds
Router markers after detailed route     0                   0
Slew misses, corner extraction          not measured        32
======================================  ==================  ==================

.. code-block:: text

   route: corner extraction: 32 slew, capacitance or fanout misses, setup 0.374 ns, hold 0.094 ns
   [ERROR EST-0104] inconsistent parasitics state

What failed
-----------

* The stage first stopped with signal 11 in ``sta::max_fanout_violation_count``, and on the second try with EST-0104 in ``repair_design``, because the corner SPEFs were read over the global routes' estimate. The misses are now counted from ``report_check_types``, and the parasitics are estimated on placement before the SPEFs are read.
* ``repair_design`` on the extracted parasitics only resized two drivers: it buffers by the Steiner estimate, which sees no detour. The stage now puts a buffer at the route point farthest from the driver and the slow pin of each such net (13 nets on this route, tried outside the flow on the saved database).
* Three of the 32 misses were the ``ctl_clk`` port, the tap's input and a diode beside it at 2.1 ns. On this global route the 375 um net from the pin to the ``ctl_clk`` tap took a detour of about 2,000 um (0.48 pF). A ``clkbuf_16`` at the pin now drives that net, on the trunk's wide rule.
* The SRAM address pins among the misses sit on the held nets from the SRAM drivers, which no repair may change. Sign-off holds address and mask pins to the range of the SRAM tables instead of the 1.0 ns limit.
