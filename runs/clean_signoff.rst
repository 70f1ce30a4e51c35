Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of b7dd93a, with ``build/`` a link to an empty folder under ``/var/cache``: synthesis, the flow to GDS, the whole ``signoff run`` and the project's own checks. It took 3 h 30 min 36 s of wall time (12,636 s) while two other flow runs and two trial routes shared the machine, and it ended with exit status 2.

===============  =======  ==========================================================
Step             Time     Note
===============  =======  ==========================================================
synth to repair  15 min   synthesis 69 s, placement 161 s, repair 639 s
cts              298 s
groute           2,984 s  setup +0.903 ns, hold -0.204 ns (one scan path of ctl_clk)
droute           3,133 s  148 router markers, 173 antenna nets
eco              1,135 s  stopped on DRT-1231; the routed database was kept
final, gds       230 s
signoff, own     3,938 s  the whole command and the own checks; DRC took 3,245 s
===============  =======  ==========================================================

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL rubicon_sfp (not signed off): 22 passed; failed: lvs; open: routing, antenna, drc, slack, clocks, electrical, record

LVS found no fault. It failed only because its pending row no longer matched anything, so the row has been removed. DRC fell from 448 markers on the first pass to one m4.2 marker at (4098.39, 586.21), at the west edge of bank 5.

==================================  ==================================================================
Check                               Figure
==================================  ==================================================================
setup, func, ss / tt / ff           +1.375 / +3.984 / +4.514 ns
setup, shift, ss                    +11.133 ns
hold, func and shift, ss / tt / ff  -0.353 / -0.316 / -0.206 ns (``u_regs/write_data_in[29]`` to ``write_data_in[8]``'s scan input)
clocks                              core_clk port registers 1.253 ns from the mean at ss (0.5 allowed), clock-pin slew 1,359 ps at tt at ``u_regs/write_data_in[8]``
electrical                          706 slew pins at ss, worst 3.48 ns at the code table's ``din0[17]``; 5 capacitance pins
routing                             148 met4 spacing markers at the bank edges
antenna                             173 nets
drc                                 1 (m4.2)
IR drop                             0.118% (2.13 mV), estimate
power                               174 mW at ss, of which 93 mW in the macros, estimate
==================================  ==================================================================

The own checks: the scan shift simulation, the reset X check on the RTL and on the final netlist, the hold-buffer share (0.21%) and the utilization (47.58%) passed. The port-register check failed: core_clk +0.828 ns at ss and +0.392 ns at ff, ctl_clk +0.717 ns at ss at ``u_regs/write_data_in[8]``.

Diagnosis
---------

* The hold miss, the ctl_clk slew and the ctl_clk port skew are one fault. This placement still put the control flops near the code table, 2.3 mm from the ctl_clk pin, and one leaf of the ctl_clk tree carries a 1.36 ns slew. The control flops are now held in the west zone (866d3a6), which gave a ctl_clk spread of 0.15 ns at global route in the next run.
* The electrical misses sit on nets that the antenna repair loaded with diodes after ``repair_design`` (up to nine on ``u_regs/_2068_``). Global routing now repairs slew again after each antenna round.
* The ECO stage stopped on a pin without access point and kept the routed database, so the -0.343 ns of hold and 173 antenna nets that it had found remained. It now destroys the named pin's net and routes again.
* The router markers at the bank edges are the in-band met4 runs treated in the record of the blocked pin band.
