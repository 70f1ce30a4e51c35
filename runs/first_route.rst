Clock tree and global route
===========================

This run took a copy of the repaired placement (``3_4_repair.odb``, 50,811 standard cells, with the setup and hold figures of the leaf anchor run) through clock tree synthesis, timing repair after the tree and global routing. Detailed routing was not run. You can repeat it with ``make cts groute``, and each stage saves its database under ``build/route/``.

Clock tree
----------

Both clocks were built from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with sink clustering and no non-default rule. The SDC was then read again with ``::clock_tree_built`` set, so that the port delays count from the mean register arrival, and setup and hold were repaired at both corners with a hold margin of 0.05 ns. The stage took 126 s with 4 threads.

.. code-block:: text

   timing: tree setup WNS 1.847 ns, TNS 0.000 ns at slow; hold WNS -0.492 ns, TNS -27.534 ns at fast
   timing: cts setup WNS 1.847 ns, TNS 0.000 ns at slow; hold WNS 0.051 ns, TNS 0.000 ns at fast
   cells: cts 53303 standard cells, 679772 um2; 290 hold buffers, 2919 um2 (0.43%)

The core clock has nine gated branches (``history_clock`` of each bank with 640 sinks, and ``window_clock`` in the vector unit), and the control clock has two (``register_clock`` and ``commit_clock``). Latency and skew below are from placement parasitics, one corner at a time, over every clock pin that the tree drives. The SRAM clock pins come last (``g_slice[2].u_bank/u_sram/u_macro/clk0``, 6.55 ns at slow). At the fast corner the earliest pins are the gated bank histories (``g_slice[1].u_bank/history[215]``, 1.62 ns).

==========================  ==================  ==================
Clock                       Slow corner (ns)    Fast corner (ns)
==========================  ==================  ==================
``core_clk`` latency        4.08 to 6.55        1.62 to 2.57
``core_clk`` spread         2.46                0.96
``ctl_clk`` latency         3.44 to 4.53        1.27 to 1.88
``ctl_clk`` spread          1.09                0.61
==========================  ==================  ==================

``report_clock_skew -setup`` gives 2.96 ns for ``core_clk`` and 2.38 ns for ``ctl_clk`` at the slow corner, in both cases against the clock pin of a clock gate (``g_slice[1].u_bank/u_history_gate/u_cell`` and ``u_regs/u_register_gate/u_cell``).

Note that the ``ctl_clk`` port drives 0.52 pF against a limit of 0.35 pF, with 2.2 ns of slew at ``clkbuf_0_ctl_clk``. Its 133 register sinks have an average wire of 1,548 um, so some of them lie far from the west edge.

Global route
------------

Signals were routed on met1 to met4 and clocks on met3 and met4, with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4. Antennas were repaired with ``sky130_fd_sc_hd__diode_2`` in five rounds at a ratio margin of 30. The stage was run twice. The first version added the diodes straight after global routing and took about 9 minutes, of which 2 min 47 s was the global route. The second, which is the present ``flow/route.tcl``, repairs slew, capacitance, setup and hold on the global routes first and took 1,103 s.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            752644        133750           17.77%             0 /  0 /  0
   met2            855784        148514           17.35%             0 /  0 /  0
   met3            880766        121169           13.76%             0 /  0 /  0
   met4            612884         45738            7.46%             0 /  0 /  0
   Total          3102078        449171           14.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4004808 um
   timing: routed setup WNS 0.358 ns, TNS 0.000 ns at slow; hold WNS -0.254 ns, TNS -19.668 ns at fast

Global routing has no overflow on any layer, and the incremental routes after each repair left no congestion report. Both runs routed the same 52,710 nets before their repairs.

First version
-------------

The five antenna rounds added 6,639 diodes, and the electrical report then had 2,191 slew and capacitance misses, 1,106 of them on diode pins. Before the diodes there were already 962, up to 5.46 ns of slew (``u_regs/_1226_/Y``), on long nets whose global routes are longer than the placement estimate. The diodes loaded the same nets further, up to 7.91 ns at the D pin of ``u_distribute/g_branch[1].weight[5]``.

.. code-block:: text

   [INFO GRT-0012] Found 1020 antenna violations.
   [INFO GRT-0015] Inserted 3638 diodes.
   [INFO GRT-0012] Found 48 antenna violations.
   [INFO GRT-0015] Inserted 271 diodes.
   timing: groute setup WNS 0.336 ns, TNS 0.000 ns at slow; hold WNS -0.226 ns, TNS -17.179 ns at fast

Hold fails at the fast corner in the bank pipelines, because the gated bank history clock arrives earlier than the main tree. The worst path is ``g_slice[1].u_bank/history[632]`` to ``g_slice[1].u_bank/fifo_byte[40]``, with 1.865 ns of launch latency and 2.746 ns of capture latency.

Second version
--------------

The repairs on the global routes met every target before the diodes went in.

.. code-block:: text

   [INFO RSZ-0034] Found 3063 slew violations.
   [INFO RSZ-0036] Found 301 capacitance violations.
   [INFO RSZ-0038] Inserted 1270 buffers in 997 nets.
       final |       1 |       1 |        0 |      0 |     0 |    -0.0% |    0.143 |      -49.5 |        0.0 |      0 | u_vector/u_window_gate/u_cell/GATE
       final |       0 |     170 |            0 |    +0.0% |   0.052 |   0.000 | g_slice[6].u_bank/u_sram/u_macro/addr0[0]
   [INFO RSZ-0032] Inserted 170 hold buffers.
   [INFO GRT-0015] Inserted 3228 diodes.
   [INFO GRT-0015] Inserted 260 diodes.
   timing: groute setup WNS -0.489 ns, TNS -0.489 ns at slow; hold WNS -0.461 ns, TNS -21.267 ns at fast

The 5,929 diodes and the reroutes that came with them undid part of the repair. Slew and capacitance misses fell from 2,191 to 407 (351 on diode pins), and the worst are the ``ctl_clk`` root (2.50 ns at ``clkbuf_0_ctl_clk/A``) and the SRAM input ``u_coder/u_code_table/u_macro/din0[17]`` (2.53 ns).

The one setup miss is a clock gating check. The core reset synchronizer (``u_regs/u_core_reset_sync/stage[1]``, in the west zone) is clocked at 7.44 ns at the slow corner, and its reset net reaches the enable of ``u_vector/u_window_gate/u_cell`` in the centre zone through 13 buffers. The gate is clocked at 3.59 ns, so 3.85 ns of the period goes to skew. The same skew cost the first version 3.1 ns on this path. The hold misses now start at the input ports, from ``vec_valid`` to ``u_vector/pin_frame_start`` (-0.461 ns) and ``u_vector/pin_data[*]``. This was not traced further. Note that the SDC is read again after the diodes, so these port delays count from a mean arrival that the hold repair did not see.

Results
-------

=============================  ============  ============  ================  ================
Figure                         Placement     Clock tree    Global route 1    Global route 2
=============================  ============  ============  ================  ================
Setup WNS, slow corner         +1.938 ns     +1.847 ns     +0.336 ns         -0.489 ns
Setup TNS, slow corner         0             0             0                 -0.489 ns
Hold WNS, fast corner          +0.005 ns     +0.051 ns     -0.226 ns         -0.461 ns
Hold TNS, fast corner          0             0             -17.179 ns        -21.267 ns
Standard cells                 50,811        53,303        59,942            60,671
Hold buffers                   0             290 (0.43%)   290 (0.42%)       460 (0.64%)
Antenna diodes                                             6,639             5,929
Slew and capacitance misses    0             4             2,191             407
Global route overflow                                      0                 0
Detailed route DRC                                         not run           not run
Run time                                     126 s         about 9 min       1,103 s
=============================  ============  ============  ================  ================

The hold buffer share is the area of the ``hold*`` buffers over the area of every standard cell except taps (720,958 um2 in the second global route). The target of 2.5% is met with margin.

Not run or not checked
----------------------

Detailed routing was not run, because the second global route finished after 00:00 UTC, and it could not have finished in the time box. There is therefore no DRC count, no extracted timing and no check of the antennas that the five rounds left (33 were found before the last round of diodes). The ``make droute`` target refuses a global route that left a congestion report or a setup WNS below -0.1 ns, and both refusals were seen on purpose-made inputs. It will refuse the present database for its setup WNS of -0.489 ns.

Still open:

- Antenna repair must move ahead of the timing repair, or be followed by another repair of slew, setup and hold, so that the diodes are timed.
- The clock gates and SRAM clock pins are not balanced against the registers. The spread of 2.5 ns at the slow corner is far above the port skew that sign-off allows, and the ``ctl_clk`` port still breaks its capacitance limit.
- No sign-off run was made on these databases.

The first version's database and reports are kept in ``build/route/first_groute/``. The worst setup and hold paths of both versions are kept beside this record in ``first_route_paths.rpt``. The picture ``rubicon_sfp_route.png`` shows the second global route with cells and macros only, since global routes are not drawn.
