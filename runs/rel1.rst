Release run rel1
================

Run ``rel1`` is the release run of 1.0: ``make signoff`` from a clean clone of 0588385 with ``build/`` linked to an empty folder under ``/var/cache``, started at 13:15 on 8 cores (``taskset -c 0-7``). The machine had been started afresh two minutes before, with no earlier build on it.

At 13:40, while the frozen level was in its placement stage, the clone was moved to 5a7af65 (``git pull``), which changed only the ECO's routing script (how its slow-net split finds pins with brackets in their names); no file of the frozen level's flow, RTL, bench, constraints or configuration changed in this run, so every figure of the frozen level below is of 0588385's frozen flow, whose inputs equal those of 5a7af65 and of every later commit of this run.

Frozen level
------------

=====================  ==========================================================  ==========
Stage                  Figures                                                     Wall time
=====================  ==========================================================  ==========
Synthesis              46,275 cells                                                 43 s
Placement              legalized; repair at ss                                     53 s,
                                                                                   410 s (repair)
Clock tree             setup +1.652, hold +0.051 ns with 76 hold buffers            194 s
Global route           0 overflow; setup +0.495 ns, hold +0.087 ns;                 579 s
                       356 hold buffers (0.49%)
Detailed route         setup +0.676 ns at ss, hold +0.052 ns at ff, 0 markers      2,930 s
ECO stage, fill, GDS                                                               230 s
=====================  ==========================================================  ==========

From the empty folder to GDS took 74 minutes, every stage with the figures of run ``clean_r4`` (cb14f28) to the last digit: the frozen flow repeats exactly at 8 threads.

The whole ``signoff run signoff/rubicon_sfp.toml`` of ``make signoff`` (``build/signoff``, 8 jobs, beside the ECO's first attempt) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 665 s
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  lvs          11 of 11 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 2872 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks in the same ``make signoff`` all passed: the scan shift through all four chains (3,225, 3,224, 3,224 and 3,224 flops, 256 bits each after exactly the chain's length), the reset check on the RTL and on the final netlist, hold buffers 0.49% of the standard-cell area, utilization 47.34%, and the port registers (core_clk +0.264 ns at ss and +0.105 ns at ff from the mean, 0.380 ns allowed; ctl_clk -0.015 and +0.017 ns, 0.500 ns allowed).

Then, in the same clone at 5a7af65, ``signoff run signoff/rubicon_sfp.toml --release -j 7 --out build/signoff_release`` (15:40 to 16:27) gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=720 bench_line_latency_cycles=2175 synth_cells=46275 die_area_um2=7.4403e+06 core_area_um2=7.2889e+06 cell_area_um2=7.19e+05 wire_length_um=3.7071e+06 power_mw=169.98 period_ns=12.66 setup_slack_ns=0.67621 hold_slack_ns=0.050037 timed_endpoints=61702 exceptions=14 excepted_endpoints=472 max_delays_ns=12.66 die_aspect=4.495
   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels

==================================  ================================================
Figure                              ``rel1`` frozen level, ``--release`` report
==================================  ================================================
Setup WNS, func                     +0.676 ns ss, +3.574 ns tt, +4.247 ns ff
Setup WNS, shift                    +10.733 ns ss, +11.575 ns tt, +11.963 ns ff
Hold WNS, func and shift            +0.208 ns ss, +0.113 ns tt, +0.050 ns ff
core_clk insertion (mean)           4.418 ns ss, 2.486 ns tt, 1.657 ns ff
ctl_clk insertion (mean)            1.929 ns ss, 1.072 ns tt, 0.718 ns ff
Clock-pin slew at tt                108.5 ps
Port skew                           0.264 ns
Power on the workload at tt         170.0 mW, 34.3 mW of it in the clock, 93.4 mW in the macros (estimate)
IR drop                             1.5 mV, 0.083% (estimate)
Cells                               46,275 synthesized, 58,437 placed
Utilization                         47.34%
Wire                                3,707,105 um, 442,053 vias
==================================  ================================================

Hand-off views of the frozen level
----------------------------------

``make handoff`` in the same clone at 41a63db (16:29 to 16:35, beside the ECO's second attempt) built every view in ``build/handoff/frozen``: GDS, abstract LEF, netlists with and without supply pins, SPEF and timing model at ss, tt and ff, the SDC of both modes and the pin list. Its pin table equals the committed ``doc/integration_pins.rst`` byte for byte. The timing models' own sessions read:

.. code-block:: text

   handoff: worst slack at ss_100C_1v60, setup 0.676 ns, hold -0.090 ns
   handoff: worst slack at tt_025C_1v80, setup 3.558 ns, hold -0.049 ns
   handoff: worst slack at ff_n40C_1v95, setup 4.238 ns, hold -0.041 ns

At all three corners the worst hold path of those sessions is ``pix_frame_start`` through the input's buffer (``u_input/wire4384``, buf_16) into ``u_input/pin_frame_start``: with an ideal input edge and no driving cell the data arrives 0.336 ns after the port's reference clock at ss, while that flop's clock arrives 0.635 ns after it. Sign-off, with the specification's driving cell on the port, reads +0.050 ns or more on this path.

ECO level, first attempt (5a7af65)
----------------------------------

The ECO level of ``make signoff`` ran from 14:30, beside the frozen level's sign-off. Its placement stage replaced every banned instance and ended without a slew miss on its estimate:

.. code-block:: text

   kit_eco: banned instances: 0 clock pads, 335 data delay cells, 76 drive-1 clock cells, 0 mux4
   kit_eco: 335 data delay cells removed, 0 at ports swapped to buf_2
   kit_eco: 44 clkinv_1 -> inv_1
   kit_eco: 32 clkbuf_1 -> buf_1
   timing: kit_replaced setup WNS 0.064 ns, TNS 0.000 ns at slow; hold WNS -0.117 ns, TNS -1.912 ns at fast
   kit_eco: 2 loads moved onto earlier nets of their repeater chains (4 nets changed)
   timing: kit_retapped setup WNS 0.495 ns, TNS 0.000 ns at slow; hold WNS -0.117 ns, TNS -1.912 ns at fast
   eco_route: split 143 nets with slew over 0.85 ns by 187 sky130_fd_sc_hd__buf_8
   timing: kit_placed setup WNS 0.737 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   cells: kit_placed 58384 standard cells, 718932 um2; 116 hold buffers, 647 um2 (0.09%)

Its routing stage routed every signal net with 0 router markers and 0 antenna violations after two antenna rounds, and then:

.. code-block:: text

   eco_route: extraction 1: 10 slew, capacitance or fanout misses, setup 0.693 ns at slow, hold 0.029 ns at fast, 0 markers, 0 antenna violations
   eco_route: extraction 2: 3 slew, capacitance or fanout misses, setup 0.674 ns at slow, hold 0.028 ns at fast, 0 markers, 0 antenna violations
   eco_route: extraction 3: 3 slew, capacitance or fanout misses, setup 0.673 ns at slow, hold 0.028 ns at fast, 0 markers, 0 antenna violations
   eco_route: extraction 4: 6 slew, capacitance or fanout misses, setup 0.561 ns at slow, hold 0.028 ns at fast, 0 markers, 0 antenna violations
   eco_route: WARNING misses remain after 4 extractions

Each round's misses were the inputs of buffers that the round before had added (``slew_split227/A`` 1.17 ns, ``slew_split229/A`` 1.14 ns, ``slew_split231/A`` 1.09 ns at extraction 4), plus one flop output. Read in the saved database:

* The split put a buffer halfway between a driver east of bank 0 (``g_slice[0].u_bank/u_sram/wire4346`` at x = 587.8 um) and a load west of it (x = 115.7 um). The halfway point lay inside the bank, and the move out of the macro's halo took the nearest edge, the bank's west edge, so the buffer stood 450 um from its driver with the bank between them. The same happened at bank 2 (driver at x = 1,716.6 um, buffer at 1,268.9 um) and in the other direction at bank 0.
* ``slice_x[30]``, the output of a drive-1 scan flop in ``u_distribute``, read 0.96, 0.94 and 1.00 ns at three extractions: its far load was a single split buffer, and each round put another buffer next to it, which left the flop the whole 200 um wire.

The ECO branch was stopped by hand at 16:27, when its final stage had started (``make signoff`` then ended with ``eco-signoff`` failed; its frozen level had passed). Two changes followed: the move out of a halo takes the edge where the wires are shortest round the macro (8463511; on the saved database the two bank cases go to the banks' north edges at x = 351.7 and 1,492.8 um), and a far group of one load gets its buffer halfway from the driver (41a63db). The routing stage may now extract five times.

ECO level, second attempt (41a63db)
-----------------------------------

``make kit-eco-gds`` in the same clone at 41a63db, from 16:28 on 8 cores (the frozen database and its extraction on the updated rules as before). The placement stage:

.. code-block:: text

   kit_eco: 2 loads moved onto earlier nets of their repeater chains (4 nets changed)
   timing: kit_retapped setup WNS 0.495 ns, TNS 0.000 ns at slow; hold WNS -0.117 ns, TNS -1.912 ns at fast
   eco_route: split 143 nets with slew over 0.85 ns by 269 sky130_fd_sc_hd__buf_8
   kit_eco: 440 new or resized cells
   timing: kit_placed setup WNS 0.627 ns, TNS 0.000 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast
   cells: kit_placed 58466 standard cells, 720163 um2; 116 hold buffers, 647 um2 (0.09%)

The same 143 nets took 269 buffers (187 in the first attempt), since far groups of one load now get a buffer halfway. The legalization of the 440 new or resized cells moved one cell by up to 234 um (5,008 um in all). The full reroute ended with 0 markers, and two antenna rounds left 0 antenna violations; then:

.. code-block:: text

   eco_route: extraction 1: 25 slew, capacitance or fanout misses, setup -0.102 ns at slow, hold 0.027 ns at fast, 0 markers, 0 antenna violations

Worse than the first attempt's 10 misses and +0.693 ns. The misses reach 2.09 ns (``slew_split163/A``) and 2.04 ns (``u_coder/wire1746/A``). Read in the saved database and the slow extraction:

* 31 of the split buffers stand in one cluster north of bank 3, at x = 2,054 to 2,232 um and y = 993 to 1,015 um, just above the bank's keep-out. They are the buffers halfway on nets that run from the centre zone round bank 3: their halfway points lay inside the bank, and the new choice of edge put them all on the bank's north edge.
* Their nets carry 0.43 to 0.48 pF at ss (``slew_split118_net`` 0.485 pF from x = 2,117 to x = 2,345 um, about 450 um apart), where the flow's layer RC of the updated kit gives 0.15 to 0.24 fF per um (met1 to met4), so 450 um of wire would carry about 0.07 to 0.11 pF: at that rate these nets hold some 2,000 to 3,000 um of wire each, and the routes detour round the cluster.
* The detailed routes confirm it (``report_wire_length -detailed_route`` on the saved database): ``slew_split118_net`` has 2,321 um of wire, ``slew_split153_net`` 2,269 um, ``slew_split129_net`` 2,304 um, ``u_regs/net1895`` 2,275 um and ``slew_split2_net`` 2,120 um. The guides of ``slew_split118_net`` reach x = 2,925.6 um and y = 1,269.6 um: from the cluster the net runs east above the code table, down the gap between the two tables and back west to its load beside bank 3, because the 78 um channel between bank 3 and the code table (x = 2,328 to 2,407 um) is full where the cluster's nets enter it. The guides of ``u_regs/net1895`` reach down to y = 289.8 um: that net runs round the south side of bank 3.
* The repair that follows sees none of it: the split nets are timed on the placement estimate, on which ``repair_timing`` reported no setup violation after the split.

Repair round 1 split 19 of those nets by 20 more buffers, with the other cells locked (largest legalization move 31.9 um), and rerouted the 39 nets whose pins changed:

.. code-block:: text

   eco_route: repair round 1: 20 new or resized cells, 39 nets to reroute
   eco_route: 0 router markers and 0 antenna violations after antenna round 1 of round1
   eco_route: extraction 2: 0 slew, capacitance or fanout misses, setup 0.507 ns at slow, hold 0.027 ns at fast, 0 markers, 0 antenna violations
   eco_route: done in 83 min

The final stage (fill, checks of the clock trunks' rules, views) and the GDS followed:

.. code-block:: text

   kit_final: setup WNS 0.507 ns at slow, hold WNS 0.027 ns at fast, 0 electrical misses, 0 antenna violations
   kit_final: PASS
   cells: kit_final 58577 standard cells, 720691 um2; 116 hold buffers, 647 um2 (0.09%)

The ECO's layout picture is ``runs/rubicon_sfp_eco.png``, drawn by ``flow/kit_final.tcl`` in this attempt.

The choice of edge by wire length round one macro is right for a lone net and wrong for many: it sent every net that crosses bank 3 to the same few sites, and only the round's split undid the detours. A later change should put each buffer halfway along the net's frozen route and spread buffers that meet in one place, so that the first extraction is not the worst one.

Sign-off of the ECO database (second attempt)
---------------------------------------------

In the same clone, ``signoff run signoff/rubicon_sfp_eco.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --out build/signoff_eco_record`` (18:05 to 18:14) wrote 16 figures of ``rubicon_sfp-eco`` to ``runs/signoff.csv`` (committed in 9ad4ece); its own verdict was FAIL, on ``goals`` alone, because the goal on displaced cells needs the ``frozen`` check, which that run left out.

Then ``signoff run signoff/rubicon_sfp_eco.toml --release -j 14 --out build/signoff_eco_release`` at 9ad4ece (18:15 to 19:01; the clone moved to c6c4e9c and 124affe during it, which changed hand-off and ECO stage files, not the database it judged) gave:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 161 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.settings_missing (core_clk) to u_regs.u_settings_missing_sync.stage[0] (ctl_clk).
   PASS  frozen       4 of 4 items passed, 342 s
   FAIL  electrical   18 of 19 items passed, 407 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: reg_wdata[11], reg_wdata[2], reg_wdata[5]
   PASS  slack        45 of 45 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  lvs          11 of 11 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_displaced
   SIGNOFF FAIL rubicon_sfp-eco (not signed off): 29 passed; failed: crossings, electrical, record; not applicable: rebuilt, levels

==================================  ================================================
Figure                              ECO database, ``--release`` report
==================================  ================================================
Setup WNS, func                     +0.507 ns ss, +3.608 ns tt, +4.263 ns ff
Setup WNS, shift                    +10.537 ns ss, +11.467 ns tt, +11.898 ns ff
Hold WNS, func and shift            +0.191 ns ss, +0.090 ns tt, +0.029 ns ff
core_clk insertion (mean)           4.567 ns ss, 2.569 ns tt, 1.710 ns ff
Clock-pin slew at tt                112.5 ps
Port skew                           0.275 ns
Power on the workload at tt         171.3 mW, 34.9 mW of it in the clock (estimate)
IR drop                             1.518 mV, 0.084% (estimate)
Cells against the frozen database   384 added, 335 removed, 76 resized, 0 moved
Standard cells                      58,577 placed, 720,691 um2, utilization 47.36%
Wire                                3,676,574 um
==================================  ================================================

The three failures and their causes:

* ``crossings``: the ECO's configuration is a copy of the frozen one, and it had missed the ``settings_missing`` synchroniser entry that the frozen configuration lists. Mended in 124affe (the entry copied as it stands in the frozen configuration).
* ``electrical``, ``port_buffers``: the frozen flow's hold repair had put a ``dlygate4sd3_1`` straight behind the register-port inputs ``reg_wdata[2]``, ``[5]`` and ``[11]``, where it was also the port's only buffer. The ECO's placement stage removed it (it turned to buf_2 only delay cells that drive an output port), and hold repair needed no buffer there. Mended in 5e28193: a delay cell whose input or output is a port becomes a buf_2. This changes the placement stage, so the ECO must be rerun from it.
* ``record``: the ``--record`` run left out the ``frozen`` check, so ``eco_cells_displaced`` has no row. The next ``--record`` run must be whole.

A first mend of the ports, as a stage on the routed ECO database (124affe), was withdrawn: it buffered the three ports, but its router, in a new session on the routed database, stopped four times on ``RESET_B`` pins of untouched flops without access points (DRT-1231) and on the fifth try left 371 markers, most on the clock trunks, whose wide segments a new router session reads at the layer's default width.

The ECO's hand-off views were built in the same clone (``make handoff-eco`` at c6c4e9c, with the updated kit's Liberty and rules); they are of a database that is not signed off. Their model sessions read hold of -0.136, -0.114 and -0.095 ns at ss, tt and ff, on ``pix_gray[7]`` into ``u_input/pin_gray[7]`` with an ideal input edge.
