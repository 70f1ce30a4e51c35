Testbench
=========

The testbench ``rubicon_sfp_tb`` drives ``rubicon_sfp`` only through its ports and checks every output word against a reference model that was written from the specification and the interface description, not from the RTL. Verilator (``--binary --timing``) builds it from ``tb/sfp_reference.sv``, ``tb/rubicon_sfp_tb.sv`` and the two SRAM models in ``models/``. It reads its code tables from ``tests/cases/``. Every run prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Structure
---------

The bench contains these parts:

* Clocks. ``core_clk`` runs at the period given by ``+period_ns``. ``ctl_clk`` runs at 50 ns with a phase between 1 and 49 ns drawn from ``+seed``, so every run crosses the domains at a different alignment.
* A pixel source that sends frames line by line, always valid, with random gaps, or with fixed gaps of 0 to 3 cycles. It can shorten, lengthen, add and drop lines.
* A vector source that plays the motion estimator. It sends each frame's rows in raster order with ``vec_frame_start`` on the first vector and obeys ``vec_ready``. It can send at full rate, at a random pace, at the slowest legal pace (row ``r + 1`` spread over the eight lines from line ``8r - 4``, finishing about 400 cycles before line ``8r + 4``) or with one row late.
* A sink with five ``sfo_ready`` patterns. These are always ready, random every cycle, ready only after it has seen ``sfo_valid``, random long stalls, and a 160-cycle stall from pixel 620 of every line.
* A register master for the four-phase handshake on ``ctl_clk``. Accesses from several test threads are queued and run one at a time.
* Monitors on both clocks, which feed every transfer to the reference model and check the handshake rules.
* Two watchdogs. One limits the simulated time of each run, and the other fails a run when nothing is transferred for 200,000 cycles.

All core-side inputs change 1 ns after the ``core_clk`` edge, and register inputs 2 ns after the ``ctl_clk`` edge.

Reference model
---------------

The reference model (package ``sfp_reference``) is fed only with what the monitors see at the ports. It contains:

* the control-domain register file, the commit rule and the working settings of each frame,
* the code table, with the time of each write, so that the switch-over rule is applied to every pixel,
* the line and frame rules of the pixel input, including short, long, early and late cases and the discards after a reset,
* the vector rules, covering discards until ``vec_frame_start`` and the rows admitted per source line,
* projection, collisions, hole fill and the output words of every slice,
* the ``STATUS`` bits, each with the window in which either value is allowed.

An output line is computed when its first word is transferred. By then every source line that can reach it has been accepted, which the model also checks. When ``core_rst_n`` is asserted during a frame, the rest of that frame is dropped from the expected stream. An early frame start after line ``k`` shortens the frame to lines 0 to ``min(k + 2, LINES - 1)``.

The interface description leaves some outcomes open. Rather than accept either result, the bench keeps these cases out of its stimulus, and the model reports a bench error if one occurs:

* A pixel whose code table entry is being changed between ``reg_req`` and ``reg_ack`` is never sent. The source moves its gray level by one for the length of the access. Writes that leave an entry unchanged are not avoided, so lookups do meet them in the same cycle.
* A frame start that is not yet presented is held back until 10 ``ctl_clk`` cycles after the acknowledge of a commit.
* A control reset is never applied while a commit is pending, during a ``STATUS`` clear, or during a code table write that would change the entry.

Checks
------

==============================================  ==================================================================================
Check                                           Rule
==============================================  ==================================================================================
Output words                                    Every word in order with all 64 bits, and ``sfo_frame_start`` on word 0 of
                                                line 0 only
Output hold                                     While ``sfo_valid`` is high and ``sfo_ready`` low, ``sfo_valid`` stays high and
                                                ``sfo_data`` and ``sfo_frame_start`` do not change
Drain order                                     No word of output line ``d`` before source line ``d + 2`` has ended
Reset outputs                                   ``pix_ready``, ``vec_ready`` and ``sfo_valid`` low 0.5 ns after ``core_rst_n``
                                                falls and at every edge of the reset. ``reg_ack`` likewise for ``ctl_rst_n``
Bank sweep                                      ``pix_ready`` low for 480 cycles after ``core_rst_n`` rises
Drain gap                                       ``pix_ready`` low for the 80 cycles after pixel 639 of a line
Vector rate                                     No vectors in consecutive cycles
Vector admission                                Row ``r`` only while fewer than ``min(R, floor((y + 4) / 8) + 2)`` rows are in
Registered outputs                              Core outputs change only at ``core_clk`` edges, and ``reg_ack`` and
                                                ``reg_rdata`` only at ``ctl_clk`` edges, apart from their resets
Register timing                                 ``reg_ack`` rises 2 or 3 ``ctl_clk`` cycles after ``reg_req`` for a control
                                                register and within 16 for ``TABLE_DATA`` and ``STATUS``. It falls within 16
                                                cycles after ``reg_req`` falls
Core access in reset                            ``TABLE_DATA`` and ``STATUS`` are not acknowledged during the core reset
Register values                                 Every read is compared with the model, and ``reg_rdata`` is stable while
                                                ``reg_ack`` is high
Commit hold                                     A setting or ``COMMIT`` write made while a commit is pending is acknowledged
                                                only after the frame start that takes the commit
Line pace                                       ``line_cycles`` at most 720 where the source is always valid, the sink always
                                                ready and the vectors ahead
Latency                                         Output line ``d`` complete at most 2,912 cycles after source line ``d`` began,
                                                under the same conditions
==============================================  ==================================================================================

Two of these rules read the interface description in a particular way, which you should know when a check fires:

* Vector admission counts the line that is about to be issued as started. Once pixel 639 of line ``y - 1`` has been accepted, the block may admit the rows of line ``y`` during the drain gap.
* A core access whose acknowledge is already in its synchronizer when ``core_rst_n`` falls may still complete in the next two ``ctl_clk`` cycles. The control side cannot see the core reset any sooner. Later acknowledges during the reset fail the run, and the read data is checked either way.

Runs
----

The runs are listed in the ``bench`` entry of ``design.json`` and in ``tb/bench.json``. Apart from the workload, they use 8 to 40 lines per frame to keep the total time short.

=======================  ==================================================================================  =====================
Run                      What it does                                                                        Covers
=======================  ==================================================================================  =====================
``+test=workload``       One full 640 x 480 frame with mixed motion, collisions, shifts of up to 32 pixels   Throughput, latency,
                         and 2 lines, low-confidence blocks and out-of-range field values. The source is     activity for power
                         always valid and the sink always ready. Prints ``FIGURE line_cycles`` and
                         ``FIGURE line_latency_cycles``
``+test=backpressure``   ``sfo_ready`` random every cycle, a sink that waits for ``sfo_valid``, long stalls   R1, S1
                         that push drains into the next lines, and a sink ready 8% of the time
``+test=holes``          Vertical ramp under a static block row, a shift of 32 at the line start, a pan of   R2, S2
                         +62 at offset +32 on a white image and at offset -32, and whole empty lines at the
                         top and bottom of a frame
``+test=vectors``        Rows at the slowest legal pace with ``line_cycles`` checked, row 3 late (status     R3, R7
                         bit 5), field values -64, -8, +7 and +5, offset registers beyond +-32, a threshold
                         of 16 against confidences of 14 to 18, and ``LINES`` = 3 used as 8
``+test=table_reload``   Two full reloads of the code table during traffic with the source sending the       R4
                         entry just written and the entry about to be written, ``TABLE_DATA`` reads, and a
                         rewrite in place that makes lookups meet writes of the same entry
``+test=ctl_reset``      Register reset values and field widths, control resets mid-frame and during         R5
                         control and core accesses with an access right after each, and a frame after the
                         resets that still runs on the working settings
``+test=core_reset``     Core reset at line 3 while row 2 is still to come, during core accesses, just       R6, S3, S4
                         before an access in its first cycle, and while the last lines drain
``+test=frame_edges``    Early frame starts inside lines 9 and 0, a late frame start, short and long lines,  R6, S4
                         destinations off all four edges, a commit 10 ``ctl_clk`` cycles before a frame, a
                         commit while a frame start waits for row 0, a write held by a pending commit, and
                         a disabled frame
``+test=resets``         Each reset at its minimum length, alone and with the other, swept over 12 cycles    Resets
                         of a core access, then from random states of traffic, each followed by a frame
``+test=bank_hazards``   Equal weights, 8-pixel folds onto one entry (vectors of +8 and -8 in alternate      Bank pipeline
                         block columns at offset 32), pixels 1 to 4 cycles apart, and drains forced between
                         pixel writes by a stall at the end of every line
``+test=soak``           Eight frames of 8 to 32 lines with random settings, tables, fields, gaps, sink      All of the above
                         patterns, frame edges and resets
=======================  ==================================================================================  =====================

Results
-------

These are the results on the RTL as of this writing. The workload prints ``line_cycles`` 720 and ``line_latency_cycles`` 2,175. The eleven runs simulate about 1.7 million core cycles and take between 29 and 41 s together on the build machine, depending on how busy it is.

=======================  ======  ============  ======  =================================================================
Run                      Result  Words         Frames  Note
=======================  ======  ============  ======  =================================================================
``workload``             pass    38,400        1
``backpressure``         pass    9,600         5
``holes``                pass    12,800        5
``vectors``              pass    12,800        5       Failed on an earlier RTL, see below
``table_reload``         pass    10,240        4
``ctl_reset``            pass    7,040         4
``core_reset``           pass    9,537         4       80 vectors discarded after the reset, as required
``frame_edges``          fail    12,080        10      Commit completes before the frame start is accepted
``resets``               pass    7,680         5
``bank_hazards``         pass    7,680         6
``soak``                 pass    10,640        7
=======================  ======  ============  ======  =================================================================

The ``frame_edges`` failure is a design fault. A ``THRESHOLD`` write is made while a commit is pending. It is acknowledged at 1,084,160 ns, about 5 cycles before the frame's first pixel is accepted at cycle 85,641. During that time ``pix_ready`` is low while the frame waits for vector row 0. The interface description says the core copies the settings when it accepts the frame's first pixel, so the pending bit may not clear, and the held write may not complete, before that transfer. The same run passes its other commit case, in which a commit acknowledged while a frame start waits for row 0 takes effect in that frame.

An earlier RTL failed ``vectors``. With ``LINES`` = 8 (one block row), it took the next frame's ``vec_frame_start`` vector as row 1 before the 8-line frame had started, and that frame's output was wrong from line 0. The current RTL passes this case.

Fault injection
---------------

Each fault below was put into a private copy of the RTL, and all eleven runs were made against it. Note that ``vectors`` and ``frame_edges`` were failing on the RTL of that time anyway, so they are counted only where they failed with a different error.

===============================  ===========================================================  =================================
Fault                            Change                                                       Runs that failed
===============================  ===========================================================  =================================
Collision on equal weight        ``>`` becomes ``>=`` in the merge                            11 of 11
No forwarding at distance 1      Merged word of the previous operation never taken            11 of 11
No forwarding at distance 3      Oldest forwarding entry never taken                          10 of 11 (RTL assertion fired)
No leftmost fill                 Holes left of the first written entry take the line above    11 of 11
No fill from above               Empty lines take 0 instead of the line above                 5 of 11
Ignore ``sfo_ready``             Output registers load every cycle                            ``backpressure``, ``resets``,
                                                                                              ``bank_hazards``, ``soak``
Threshold off by one             Confidence equal to the threshold is dropped                 9 of 11
``vx`` = -64 not clipped         Field value -64 used as is                                   10 of 11
No seeking after reset           Vectors not discarded until ``vec_frame_start``              11 of 11 (watchdog)
Control reset clears settings    Working settings reset by ``ctl_rst_n``                      ``ctl_reset``, ``resets``
Early frame one line short       Lines up to ``k + 1`` instead of ``k + 2``                   ``frame_edges``, ``soak``
No table bypass                  Lookup in the cycle of a write reads the macro               ``table_reload``
Short bank sweep                 Sweep ends after three slots                                 ``core_reset``, ``resets``,
                                                                                              ``soak``
Drain gap of 79                  ``pix_ready`` rises one cycle early                          11 of 11
No frame marker                  ``sfo_frame_start`` stuck at 0                               11 of 11
Rounding down                    ``8191`` instead of ``8192`` in the horizontal shift         10 of 11
Line shift clipped to 3          ``dy`` clip at 3 instead of 2                                None
===============================  ===========================================================  =================================

The last fault cannot be seen at the ports. With ``vy`` clipped to 4 and the offset to 32, the line shift never exceeds 2, so the clip in the lane is redundant.

Known weaknesses
----------------

* ``LANES`` is a parameter of the bench (8). The bench cannot read it from the design, so you must change it by hand if the RTL default changes.
* Status bit 5 (line waited) is checked as set only where a row is made late on purpose, and as clear only after the slowest legal pace. Elsewhere either value is accepted.
* A ``STATUS`` read that overlaps a core reset or lies within 2 us of an event accepts either value of the affected bits. A ``COMMIT`` read between a frame start and line 1 of that frame accepts either value.
* For an entry whose value changes, the code table switch-over is checked only for pixels accepted before ``reg_req`` and after ``reg_ack``. Between the two, the bench sends no pixel of that entry.
* The bench does not check ``sfo_data`` while ``sfo_valid`` is low, and holds ``scan_in``, ``scan_en`` and ``test_mode`` at 0. Scan has its own shift simulation.
* The model checker's counterexample file (``tests/cases/model_counterexamples.txt``) did not exist when these runs were made. The bank hazards run contains directed cases for the hazards that the pipeline model covers, and each counterexample still has to be added to it as its own case.
