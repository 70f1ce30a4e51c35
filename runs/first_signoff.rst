First whole sign-off run
========================

This run took the stitched placement (RTL of 2f293bc, flow of 675c5eb) through the stock clock tree, the antenna-first global route, ten rounds of detailed routing, fill and GDS, in ``build/route_scan``, and ran ``signoff run signoff/rubicon_sfp.toml`` whole on it with the constraints of 0ddbc71. The banks stood at their earlier x offset and the detailed route had not been gated on setup (it started at -0.745 ns on the global routes, all of it on ``scan_in[0]``, which the func SDC then timed on the wrong clock). It is the dirty first pass that gives every check a figure. The ECO stage stopped in its own router (DRT-1010 on wires that in-session extraction had left), so the routed database went to fill unchanged.

.. code-block:: text

   route: 600 DRC violations after detailed route
   route: 173 antenna violations after detailed route
   timing: final setup WNS 0.294 ns, TNS 0.000 ns at slow; hold WNS -0.064 ns, TNS -0.177 ns at fast
   cells: final 61877 standard cells, 731455 um2; 1161 hold buffers, 11605 um2 (1.59%)

Verdict
-------

=============  ======  ===========================================================================
Check          Result  Figure
=============  ======  ===========================================================================
lock, design   PASS
size           PASS
structure      PASS    the lockup latch is the one listed latch
equiv, rtl     PASS    with scan_en and test_mode at 0
bench          PASS    11 runs
coverage       PASS    lines and branches 100%, one exclusion of 4 points
mutants        PASS    26 of 30, 19 of 20 in control logic
crossings      PASS    8 of 8
grid           PASS
placement      PASS
parasitics     PASS
corners        PASS
power          PASS    169 mW at the slow corner's period on the workload (estimate: SRAMs by their typical Liberty and the specification's 6 and 2 mW)
ir             PASS    0.12% on VDD and on VSS, fed over the 17 met5 pin shapes of each net
macros         PASS
exceptions     PASS
constrained    PASS
sdc            PASS
antenna        FAIL    163 nets, worst ratio 501 against 400 (nets into flop D pins on met2 and met3)
electrical     FAIL    631 slew and 8 capacitance pins over at the slow corner, worst 5.49 ns on ``g_slice[3].u_bank/merge_column[8]``
slack          FAIL    setup -0.860 ns (reset synchronizer to the clock gate of ``u_vector``), recovery -0.227 ns, func hold -0.246 ns (``scan_in[0]``), shift hold -3.20 ns (115 paths between the clocks into D pins)
clocks         FAIL    port registers of core_clk up to 1.685 ns from the mean arrival (0.5 allowed), clock-pin slew 1.07 ns at typical (0.15 allowed)
routing        FAIL    547 router markers (met3/met4 spacing, shorts and NS Metal at every bank edge), 2 shorts
lvs            FAIL    2 shorts between an unused ``dout0`` pin and a ``din0`` net at banks 1 and 5
gatesim        FAIL    every run from the random starts: the bench judged ``reg_ack`` at 0 ns, before reset
=============  ======  ===========================================================================

Causes and what followed
------------------------

* The router violations, the two LVS shorts and most of the slew misses at the banks come from the pin access at the rotated banks (see the bank pin access record). The banks now stand at the offset found there.
* The shift hold misses are functional paths between the clocks into D pins, which capture nothing in shift. The shift SDC now drops hold on them, and the chain's own crossing stays timed.
* ``scan_in[0]`` is now timed on ``ctl_clk`` in func mode, since chain 0 starts there.
* The gate-level failures are a bench fault: its handshake monitor judged ``reg_ack`` at time 0, when the netlist starts from random state.
* The setup and recovery misses both come from the synchronized core reset, which leaves the register port at the west end, is clocked late there (7.28 ns) and crosses about 3 mm through 14 buffers (8.3 ns) to ``u_vector``. The clock gate of the window registers has the reset in its enable. This needs a reset distribution that is shorter than one period, and is open.
* The port-register skew follows from the stock tree, whose arrivals spread over about 3 ns along the strip. The designed trunk is the answer that the next run tries.
