Testbench
=========

The testbench ``rubicon_sfp_tb`` drives ``rubicon_sfp`` only through its ports and checks every output word against a reference model that was written from the specification and the interface description, not from the RTL. Verilator (``--binary --timing``) builds it from ``tb/sfp_reference.sv``, ``tb/rubicon_sfp_tb.sv`` and the two SRAM models in ``models/``. It reads its code tables from ``tests/cases/``. Every run prints its progress and a summary of the words, lines, frames and core cycles it checked, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

The bench has its own copy of ``LANES`` (6, as in the RTL). With six lanes the model writes every pixel of slices 0 and 1 at its source position (``dx = dy = 0``), whatever their offset registers hold.

Structure
---------

The bench contains these parts:

* Clocks. ``core_clk`` runs at the period given by ``+period_ns``. ``ctl_clk`` runs at 50 ns with a phase between 1 and 49 ns drawn from ``+seed``, so every run crosses the domains at a different alignment.
* A pixel source that sends frames line by line, always valid, with random gaps, or with fixed gaps of 0 to 3 cycles. It can shorten, lengthen, add and drop lines, and it can place given gray levels and gaps on given pixels.
* A vector source that plays the motion estimator. It sends each frame's rows in raster order with ``vec_frame_start`` on the first vector and obeys ``vec_ready``. It can send at full rate, at a random pace, at the slowest legal pace (row ``r + 1`` spread over the eight lines from line ``8r - 4``, finishing about 400 cycles before line ``8r + 4``), at a timed pace of 45 to 72 cycles a vector (one row in five to eight lines, as an estimator that runs at its own pace) or with one row late.
* A sink with seven ``sfo_ready`` patterns. These are always ready, random every cycle, ready only after it has seen ``sfo_valid``, random long stalls, a stall of set length from pixel 620 of every line, a single hold until a given cycle, and a hold of set length once a given frame has only its last 17 words left to send.
* A register master for the four-phase handshake on ``ctl_clk``. Accesses from several test threads are queued and run one at a time.
* Monitors on both clocks, which feed every transfer to the reference model and check the handshake rules.
* Two watchdogs. One limits the simulated time of each run, and the other fails a run when nothing is transferred for 40,000 cycles.

All core-side inputs change 1 ns after the ``core_clk`` edge, and register inputs 2 ns after the ``ctl_clk`` edge.

Reference model
---------------

The reference model (package ``sfp_reference``) is fed only with what the monitors see at the ports. It contains:

* the control-domain register file, the commit rule and the working settings of each frame,
* the code table, with the time of each write, so that the switch-over rule is applied to every pixel,
* the line and frame rules of the pixel input, including short, long, early and late cases, the discards after a reset, and the discard of every pixel but a frame start, line starts included, while the next frame's ``vec_frame_start`` is held and the next line's rows are short,
* the vector rules, covering discards until ``vec_frame_start``, a ``vec_frame_start`` taken and held while a frame is open, and the rows admitted per source line,
* the frame starts counted at each input, which a core reset keeps and a reset of both domains clears, and the frames that either input had started before a core reset, which are dropped at both inputs,
* projection, collisions, hole fill and the output words of every slice,
* the ``STATUS`` bits, each with the window in which either value is allowed.

An output line is computed when its first word is transferred. By then every source line that can reach it has been accepted, which the model also checks. When ``core_rst_n`` is asserted during a frame, the rest of that frame is dropped from the expected stream. An early frame start after line ``k`` shortens the frame to lines 0 to ``min(k + 2, LINES - 1)``.

Commit timing
~~~~~~~~~~~~~

The core takes a commit when it opens a frame whose first pixel waits at the pins, and it accepts that pixel at most 40 cycles later. A frame whose first pixel is accepted while ``pix_ready`` is high takes the commit that is pending at that transfer. The bench cannot see the opening, only the first pixel, so the model applies the rule of the interface description (Registers) in this way:

* A commit acknowledged at least 10 ``ctl_clk`` cycles before the frame's first pixel is accepted is taken by that frame. One acknowledged after that pixel is taken by a later frame.
* A commit acknowledged within the last 10 cycles may be taken by either frame. The model allows both settings until ``COMMIT`` is read. A 0 read during the frame means that the frame took the commit. A 1 read more than 20 ``ctl_clk`` cycles after line 1 began means that it did not. The bench makes this read by itself, and the frame must not reach line 2 before it.
* A setting write held by a pending commit, or a ``COMMIT`` read of 0, can complete before the model has seen the frame that takes the commit. The first pixel of the next frame must then be accepted within 40 cycles of that acknowledge.
* A control reset with a commit pending lets the next frame take the whole committed set if its first pixel is accepted within 45 cycles of the reset (4 for the core to see the request fall, 40 for the opening and one of margin). ``COMMIT`` is cleared by that reset, so the bench reads ``STATUS`` during line 1 instead and settles the frame by bit 8, which works only when the two sets differ in ``ENABLE``. A later frame keeps the working copies.
* A core reset makes the last committed set pending again, unless a control reset came after the last commit. The model loads it at the release and allows either value of ``COMMIT`` and ``STATUS`` bit 8 for the next 10 ``ctl_clk`` cycles. Setting and ``COMMIT`` writes requested in that time may be held, and must be acknowledged within 13 cycles of the release. A commit made while the working copies are still cleared after a core reset (with no committed set to take again) is loaded at once. A commit held behind the reload, and every later one, waits for a frame start.

Row 1 of a frame's vectors may be admitted only after the frame opens. Since the opening is not visible either, a row 1 vector accepted before the model has seen the frame start must be followed by the frame's first pixel within 40 cycles.

Stimulus rules
~~~~~~~~~~~~~~

The interface description leaves some outcomes open. Apart from the commit lead above, the bench keeps these cases out of its stimulus rather than accept either result, and the model reports a bench error if one occurs:

* A pixel whose code table entry is being changed between ``reg_req`` and ``reg_ack`` is never sent. The source moves its gray level by one for the length of the access. Writes that leave an entry unchanged are not avoided, so lookups do meet them in the same cycle.
* A frame start that is not yet presented is held back until 10 ``ctl_clk`` cycles after the acknowledge of a commit. Only the two directed cases of the commit lead release it earlier.
* A control reset is never applied while a commit is pending (apart from the sweep in ``commit_resets``), during a ``STATUS`` clear, or during a code table write that would change the entry. A core reset is never applied while a commit is completing.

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
Slot reuse                                      When source line ``y`` (4 or more) takes its pixel 3, at most 20 words of
                                                lines 0 to ``y - 4`` are still to be sent
Drain rate                                      The 80 words of a line in 80 consecutive cycles wherever the line pace is
                                                checked
Reset outputs                                   ``pix_ready``, ``vec_ready`` and ``sfo_valid`` low 0.5 ns after ``core_rst_n``
                                                falls and at every edge of the reset. ``reg_ack`` likewise for ``ctl_rst_n``
Bank sweep                                      ``pix_ready`` low for 480 cycles after ``core_rst_n`` rises
Drain gap                                       ``pix_ready`` low for the 80 cycles after pixel 639 of a line
Vector rate                                     No vectors in consecutive cycles
Vector admission                                Row ``r`` only while fewer than ``min(R, floor((y + 4) / 8) + 2)`` rows are in,
                                                and row 1 only after the frame opens
Registered outputs                              Core outputs change only at ``core_clk`` edges, and ``reg_ack`` and
                                                ``reg_rdata`` only at ``ctl_clk`` edges, apart from their resets
Register timing                                 ``reg_ack`` rises 2 or 3 ``ctl_clk`` cycles after ``reg_req`` for a control
                                                register and within 16 for ``TABLE_DATA`` and ``STATUS``. It falls within 16
                                                cycles after ``reg_req`` falls
Core access in reset                            ``TABLE_DATA`` and ``STATUS`` are not acknowledged during the core reset
Register values                                 Every read is compared with the model, and ``reg_rdata`` is stable while
                                                ``reg_ack`` is high
Commit                                          The frame's settings as described under commit timing. A setting or
                                                ``COMMIT`` write made while a commit is pending is acknowledged only after
                                                the core has taken the commit
Line pace                                       ``line_cycles`` at most 720 where the source is always valid, the sink always
                                                ready and the vectors ahead
Disabled frame pace                             With ``ENABLE`` at 0, the source always valid and the row in, every line
                                                starts at most 720 cycles after the line before, while the sink holds the
                                                last 17 words of the frame before
Latency                                         Output line ``d`` complete at most 2,912 cycles after source line ``d`` began,
                                                under the same conditions
Row wait                                        With a row made late on purpose and no next ``vec_frame_start`` held, stray
                                                pixels after line 11 are not taken before the row's last vector is in, and line
                                                12 then runs in full
Frame start reach                               A frame start that ends a frame between lines, offered at once or behind stray
                                                pixels, lets its frame run within four line times (2,880 cycles) of reaching the
                                                pins or of the end of the line before the stray pixels
Frames and discards                             Exact counts, in the directed frame edge and reset cases, of the lines that each
                                                frame sends, the frames dropped at the pixel input, and the pixels and vectors
                                                discarded after a core reset
==============================================  ==================================================================================

The slot reuse limit is the output capacity of 17 words (16 in the byte buffer and one in the output register) and 3 more for drains that can be issued while the line's first pixel waits in the input stage. Pixel 3 is used because the input register and the skid buffer take the first three pixels of the line that ends a short line before that line may start.

Some of these rules read the interface description in a particular way, which you should know when a check fires:

* Vector admission counts the line that is about to be issued as started. Once pixel 639 of line ``y - 1`` has been accepted, the block may admit the rows of line ``y`` during the drain gap.
* A core access whose acknowledge is already in its synchronizer when ``core_rst_n`` falls may still complete in the next two ``ctl_clk`` cycles. The control side cannot see the core reset any sooner. Later acknowledges during the reset fail the run, and the read data is checked either way.
* Drain rate follows from the line pace. With the source always valid the root is free only in the 80-cycle gap, so a line that drains with a bubble falls behind by one word in every line.

Runs
----

The runs are listed in the ``bench`` entry of ``design.json`` and in ``tb/bench.json``, which must stay identical. Apart from the workload, most frames have 8 lines (one block row) and a few have 16 or 24, to keep the runs short. In the Covers column, R1 to R7 and S1 to S6 are the findings of the design review.

=======================  ==================================================================================  =====================
Run                      What it does                                                                        Covers
=======================  ==================================================================================  =====================
``+test=workload``       One full 640 x 480 frame with mixed motion, collisions, shifts of up to 32 pixels   Throughput, latency,
                         and 2 lines, low-confidence blocks and out-of-range field values. The source is     drain rate, activity
                         always valid and the sink always ready. Prints ``FIGURE line_cycles`` and           for power
                         ``FIGURE line_latency_cycles``
``+test=backpressure``   ``sfo_ready`` random every cycle and long stalls that push drains into the next     R1, S1, enable
                         lines (16-line frames), then a sink that waits for ``sfo_valid`` and a sink ready
                         8% of the time (8-line frames), then a disabled frame while the sink holds the
                         last 17 words of the enabled frame before it for nine line times
``+test=holes``          Vertical ramp under a static block row (24 lines), a shift of 32 at the line        R2, S2
                         start, a pan of +62 at offset +32 on a white image and at offset -32, and whole
                         empty lines at the top and bottom of a 16-line frame
``+test=vectors``        Rows at the slowest legal pace over 24 lines with ``line_cycles`` checked, row 1    R3, R7
                         late (status bit 5), field values -64, -8, +7 and +5, offset registers beyond
                         +-32, a threshold of 16 against confidences of 14 to 18, and ``LINES`` = 3 used
                         as 8
``+test=table_reload``   Two full reloads of the code table and a rewrite in place, while 8-line frames      R4
                         keep coming and the source sends the entry just written and the entry about to
                         be written. ``TABLE_DATA`` reads
``+test=ctl_reset``      Register reset values and field widths, control resets mid-frame and during         R5
                         control and core accesses with an access right after each, a frame after the
                         resets that still runs on the working settings, then a new commit
``+test=core_reset``     The first frame after power-up, and again after core resets alone with equal frame  R6, S3, S4
                         counts, is a single pixel, and the next frame's start follows in the next cycle.
                         That start must end the first frame as an early frame start (lines 0 to 2 sent,
                         status bits 0 and 2), and the two frames after it run whole with their own
                         vectors. Core reset at line 3 of a 24-line frame while row 2 is still to come,
                         during core accesses, just before an access in its first cycle, and while the last
                         lines drain. A core reset swept from 2 to 6 ``ctl_clk`` cycles after ``reg_req``
                         of a ``TABLE_DATA`` write in steps of half a ``core_clk`` cycle, each point on its
                         own entry, with the entry, ``TABLE_INDEX`` and a frame of those gray levels
                         checked. Core resets in the blanking after part of the next frame's row 0 has been
                         taken and its frame start waits at the pins, with six 16-line frames at full
                         vector rate and six 8-line frames at the timed pace. The next frame is dropped and
                         every later one runs with its own vectors
``+test=frame_edges``    Early frame starts inside lines 9 and 0, a late frame start with a short and a      R6, S4, commit timing
                         long line, destinations off all four edges, a commit 10 ``ctl_clk`` cycles before
                         a frame, a write held by a pending commit, a commit while a frame start waits for
                         row 0, a commit and held write while the next frame start waits for the end of the
                         frame (a disabled frame), and two commits inside the 10-cycle lead. Frame starts
                         taken while ``pix_ready`` is high (after a line's gap, inside a line, after a long
                         line, after a short last line), each followed at once by a commit that changes
                         ``LINES``. Early frame starts offered while line 4 waits for a drain and while
                         line 12 waits for row 2, which is never sent. Stray pixels in 24-line frames whose
                         line 12 lacks row 2 while the next frame's ``vec_frame_start`` is held in the
                         block. One to five pixels without a line start come before the next frame start,
                         which must still end the frame after line 11 (lines 0 to 13 sent, status bits 0
                         and 3), and in a second such frame line starts come among them and are discarded
                         too. A whole frame runs between the two, with its row 2 sent 200 to 500 cycles
                         after line 11 and stray pixels before line 12, which must wait with ``pix_ready``
                         low until the row is in
``+test=resets``         Each reset at its minimum length, alone and with the other, swept over 12 cycles    Resets, S3
                         of a core access, then from random states of traffic, each followed by a frame.
                         Core resets mid-frame with the next ``vec_frame_start`` held at the pins and taken
                         into the block. A core reset while the pixel input is one frame ahead: a 16-line
                         frame ends after line 5 when the next frame start is taken at the end of the
                         line's gap, with that frame's vectors held back at the source, and the reset comes
                         while the frame waits for row 0. That frame is dropped at both inputs, and the two
                         16-line frames after it run with their own vectors. A core reset while the pixel
                         input is two frames ahead, after a 16-line frame has ended inside line 4 at a
                         one-pixel frame whose next frame starts in the following cycle. The reset comes
                         once the ended frame has drained, before any vector of the two waiting frames is
                         sent. Both are dropped, and the three frames after them run with their own
                         vectors. Three core resets that raise the vector input's lead to three, the first
                         at line 2 of a 16-line frame with one-row vector frames and each later one once
                         the next kept vector frame has its row 0 in, with no pixel frame start in between.
                         The pixel input then drops three frames, and the two after them run with their own
                         vectors
``+test=bank_hazards``   Equal weights, 8-pixel folds onto one entry, pixels 1 to 4 cycles apart with        Bank pipeline
                         drains forced between pixel writes by a 200-cycle sink stall at the end of every
                         line, weights of 1 and 7 at the same distances, and the model counterexamples
``+test=soak``           Eight frames of 8 to 12 lines with random settings, tables, fields, gaps, sink      All of the above
                         patterns, frame edges and resets
``+test=commit_resets``  A control reset swept from 3 ``core_clk`` cycles before to 3 after the release of   S5, S6
                         a frame start that has a commit pending, with an enabled set of 8 lines and a
                         disabled set of 9 lines that differ in every setting. Each frame runs on one whole
                         set, the next frame keeps it, the register file reads its reset values and lines
                         start exactly 720 cycles apart. Then core resets mid-frame and between frames with
                         settings committed, and one after a control reset with no commit. A commit right
                         after a late line of 640 pixels, and after a whole line discarded after a core
                         reset, taken by the frame that starts next
=======================  ==================================================================================  =====================

Model counterexamples
---------------------

The bank pipeline model (see the specification, Verification) gave seven counterexamples, which ``tests/cases/model_counterexamples.txt`` describes as operations on one bank word. Each has a directed case. The forwarding cases share one 16-line frame in ``bank_hazards``, each in its own block columns. Slice 6 runs at offset 32, and the block vectors were chosen so that consecutive pixels land on entries 1 and 0 of the tracked word and on the word beside it. Earlier pixels of the line write the other six entries with weight 7, and none writes entries 0 and 1. Line 2 uses slot 2, as line 14 of the counterexamples does. Before the frame drains, the bench confirms from the model that every operation landed where it was planned and came with the planned spacing, and afterwards it compares the output byte with the expected one.

==============================  ===========================================================================  ====================
Counterexample                  Case                                                                         Run
==============================  ===========================================================================  ====================
``forward_stale_read``          Word 5 of line 2: entry 1 {1,1}, another word, entry 0 {0,1} at t, t+1,      ``bank_hazards``
                                t+2, and again with entry 0 at t+1 and at t+3. Byte 0x02
``forward_same_edge_write``     Entry 1 {1,1} at t and entry 0 {0,1} at t+3 and, in a second word, at t+4.   ``bank_hazards``
                                Byte 0x02
``forward_table_depth``         Entry 1 {1,1}, entry 0 {1,1}, another word, entry 0 {0,1} at t to t+3. Byte  ``bank_hazards``
                                0x03
``forward_youngest_match``      Entry 1 {1,1}, entry 0 {1,1}, entry 0 {0,1} at t to t+2. Byte 0x03. The      ``bank_hazards``
                                drain form uses a source line 14 of 18 pixels, moved up two lines, whose
                                last two pixels write entries 1 and 0 of word 0 of line 12 just before that
                                line drains
``line_start_hold``             8-line frame with the source always valid and static vectors. ``sfo_ready``  ``bank_hazards``
                                is low from the end of line 2 for four line times, so line 4 must wait for
                                the drain of line 0. Slot reuse and output words checked
``drain_rate``                  The full frame with the source always valid and the sink always ready.       ``workload``
                                Drain rate and ``line_cycles`` 720 checked
``credit_count``                The 200-cycle sink stall from pixel 620 of every line, which starts with     ``bank_hazards``
                                ``sfo_valid`` low before the first drain of the gap
==============================  ===========================================================================  ====================

Each case is named in the log of ``bank_hazards`` with its word and the spacing that was reached.

Results
-------

These are the results on the current RTL (``LANES`` = 6). Every run passes. The workload prints ``line_cycles`` 720 and ``line_latency_cycles`` 2,175. The times are the CPU seconds that Verilator reports for each run, with the bench built as sign-off builds it, taken while layout runs shared the machine.

=======================  ======  ======  ======  ======  =========  ========
Run                      Result  Words   Lines   Frames  Cycles     Time (s)
=======================  ======  ======  ======  ======  =========  ========
``workload``             pass    38,400  480     1       357,272    5.1
``backpressure``         pass    5,120   64      6       82,150     1.5
``holes``                pass    5,120   64      5       60,084     1.1
``vectors``              pass    5,760   72      5       66,262     1.3
``table_reload``         pass    4,480   56      7       56,979     1.1
``ctl_reset``            pass    3,200   40      3       43,628     0.5
``core_reset``           pass    17,046  213     21      223,076    3.5
``frame_edges``          pass    22,240  278     28      218,613    4.0
``resets``               pass    17,638  220     19      241,696    3.7
``bank_hazards``         pass    5,120   64      7       95,683     1.7
``soak``                 pass    6,160   77      8       108,377    1.8
``commit_resets``        pass    13,040  163     19      185,936    3.2
Total                                                    1,739,756  28.5
=======================  ======  ======  ======  ======  =========  ========

The phases for the frame start between lines, the table write at a core reset, the frames after a core reset and the commit around the frame opening add 338,024 cycles to ``core_reset``, ``frame_edges``, ``resets`` and ``commit_resets``. The stray pixels between lines, the pixel input two frames ahead, the vector input three frames ahead and the one-pixel first frames add 161,212 cycles to ``frame_edges``, ``resets`` and ``core_reset``. Sign-off, with ``-j 3`` on three cores beside the layout runs, passed all twelve runs in 141 s of wall time, the build included. In ``frame_edges`` the frame released at the acknowledge took its commit, and the frame released at the request left it to the next frame. In ``commit_resets`` a control reset up to the cycle of the release left the working set in place, and one asserted 1 to 3 cycles after it let the frame take the committed set.

Fault injection
---------------

Each fault below was put into a private copy of the RTL, and all eleven runs were made against it, apart from the four from ``Commit without opening`` to ``No reload after a core reset``. The last three were made against all twelve runs.

===============================  ===========================================================  =================================
Fault                            Change                                                       Runs that failed
===============================  ===========================================================  =================================
Collision on equal weight        ``>`` becomes ``>=`` in the merge                            11 of 11
No forwarding at distance 1      Merged word of the previous operation never taken            11 of 11
No forwarding at distance 2      Middle forwarding entry never taken                          10 of 11
No forwarding at distance 3      Oldest forwarding entry never taken                          10 of 11 (RTL assertion fired)
Oldest match first               Forwarding prefers the oldest matching entry                 11 of 11
No leftmost fill                 Holes left of the first written entry take the line above    11 of 11
No fill from above               Empty lines take 0 instead of the line above                 ``holes``, ``frame_edges``,
                                                                                              ``bank_hazards``
Ignore ``sfo_ready``             Output registers load every cycle                            ``backpressure``, ``resets``,
                                                                                              ``bank_hazards``, ``soak``
Threshold off by one             Confidence equal to the threshold is dropped                 9 of 11
``vx`` = -64 not clipped         Field value -64 used as is                                   10 of 11
No seeking after reset           Vectors not discarded until ``vec_frame_start``              11 of 11 (watchdog)
Control reset clears settings    Working settings reset by ``ctl_rst_n``                      ``ctl_reset``, ``resets``
Early frame one line short       Lines up to ``k + 1`` instead of ``k + 2``                   ``frame_edges``
No table bypass                  Lookup in the cycle of a write reads the macro               ``table_reload``
Short bank sweep                 Sweep ends after three slots                                 ``core_reset``, ``resets``
Drain gap of 79                  ``pix_ready`` rises one cycle early                          11 of 11
No frame marker                  ``sfo_frame_start`` stuck at 0                               11 of 11
Rounding down                    ``8191`` instead of ``8192`` in the horizontal shift         10 of 11
Line shift clipped to 3          ``dy`` clip at 3 instead of 2                                None
Line one early                   A line starts when only lines up to ``n - 4`` have drained   ``backpressure``,
                                                                                              ``bank_hazards``, ``soak``
Credit of 3                      Drains held once 3 words are in flight                       ``workload``, ``vectors``,
                                                                                              ``table_reload``
Credits hold a disabled frame    ``!work_enable`` dropped from the credit test of the drain   ``backpressure``
                                 control
Commit without opening           Settings taken as soon as the commit arrives                 ``frame_edges``
Row 1 before opening             Two rows admitted before the frame opens                     ``vectors``, ``core_reset``
Committed lines reset            ``committed_lines`` cleared to 480 by ``ctl_rst_n``          ``commit_resets``
No reload after a core reset     The RTL before the S6 change (commit ``47c6be2``)            ``commit_resets`` (12 runs made)
Input stage before its repair    The RTL before stray pixels were taken behind a held         ``core_reset``, ``frame_edges``,
                                 ``vec_frame_start`` and the frame counts grew to four bits   ``resets`` (12 runs made)
                                 (commit ``eee140c``)
Line starts kept behind a hold   A line start waits for its rows while the next               ``frame_edges`` (12 runs made)
                                 ``vec_frame_start`` is held
Discard without a held start     Stray pixels taken whenever the next line's rows are short   ``frame_edges``, ``vectors`` (12 runs
                                                                                              made)
===============================  ===========================================================  =================================

The credit fault is kept as a patch, ``tests/cases/disabled_frame_credit.patch``, for the sign-off fault check. Under it line 4 of the disabled frame starts 4,209 cycles after line 3.

The line shift fault cannot be seen at the ports. With ``vy`` clipped to 4 and the offset to 32, the line shift never exceeds 2, so the clip in the lane is redundant. Commit without opening was run against ``frame_edges`` only, and row 1 before opening against ``backpressure``, ``holes``, ``vectors`` and ``core_reset``. Under the committed lines fault the frame that took the committed set at a control reset 1 cycle after the release ran on 480 lines, so the frame after it waited 1,223 cycles for line 1 and ``STATUS`` showed an early frame start. Under the RTL before the S6 change, ``STATUS`` bit 8 read 0 after the first core reset and the frame after it sent nothing (``ENABLE not loaded again after a core reset with settings committed``), and the other eleven runs passed.

Under the RTL before the repair of the input stage, ``frame_edges`` stopped when the frame after the stray pixels was not running 2,881 cycles after line 11, with ``pix_ready`` low. In ``resets`` the three frames after the reset with the pixel input two frames ahead were never sent and ``STATUS`` bit 4 read 0, and in ``core_reset`` the one-pixel frame after power-up ran on with the next frame's pixels as its later lines, so its line 0 differed from the model from the first word. Each run stops at its first failing case, so a copy of the bench without the earlier new case of each run was also run against that RTL. It failed at the line starts among stray pixels (the frame after them not running after 2,881 cycles), at the third core reset with the vector input three frames ahead (vectors accepted while the model held a ``vec_frame_start``) and at the frame pair after a core reset alone (wrong words in line 0). The other nine runs passed. Under the two faults made on the repaired RTL, ``frame_edges`` stopped at the line starts among stray pixels, or found a stray pixel taken 80 cycles after line 11, before the late row 2 was in.

Sign-off mutants
----------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. The bench catches 26 of the 30 (86.7%, against a bar of 85%) and 18 of the 20 (90%, against 70%), counted after sign-off replaced three mutants that it proved change no output. The control draw stood at 19 of 20 before the repair of the input stage for stray pixels and frame counts, which changed the draw and brought in ``rows_ok`` never reset, a survivor that cannot be caught (see below). The disabled frame behind a held sink in ``backpressure`` catches ``work_enable`` stuck at 1 in the credit test of the drain control (``sfp_drain.sv``, line 84), which survived before. The case for a held write at the end of a frame in ``frame_edges`` catches a shortened settle count in the input stage, under which the frame opened and took its commit about 155 cycles before its first pixel was accepted.

These survivors cannot be caught at the ports:

* ``sfp_sram_512x32.sv`` line 18, ``csb1`` of bank 3 stuck at 0. Port 1 then also reads in idle cycles, and nothing uses that data. Sign-off sets such mutants aside by rule, but its analysis did not finish for this one.
* ``sfp_coder.sv`` line 86, bit 10 of the captured table entry stuck at 1. That is the top weight bit of subfield 0. With six lanes slice 0 writes every pixel at its own position, so its weights never meet in a collision.
* ``sfp_lane.sv`` line 210 (``lane_valid`` of slice 0), ``sfp_vector.sv`` line 450 (``partial_valid``) and ``sfp_input.sv`` line 444 (``rows_ok``), each never reset. Each reloads at the first clock edge of a reset from registers that are already cleared, while everything it feeds stays in reset for at least two more cycles.
* ``sfp_sync.sv`` line 14, the core request synchronizer never reset. It follows the request during a core reset, so a waiting core access starts up to two cycles sooner after the release. No rule at the ports bounds that delay.

Known weaknesses
----------------

* The disabled frame pace check reads "paced exactly as when it is 1" in the interface description (Registers) as a pace that ``sfo_ready`` cannot slow down, because a disabled frame sends nothing and its clears are sweep operations, which need no output room. The interface description does not say this in words.
* The control reset sweep tells the two sets apart by ``STATUS`` bit 8, so one set is always disabled. A disabled frame that took the enabled set's offsets with the disabled set's ``ENABLE`` and ``LINES`` cannot be seen. Every other mix changes the output words, the frame length or the line pace.
* The sweep covers 3 cycles on either side of the release. If the RTL opens a frame later than that, ``commit_resets`` fails with a message that the sweep did not reach the opening from both sides.
* ``LANES`` is a parameter of the bench (6). The bench cannot read it from the design, so you must change it by hand if the RTL default changes.
* Most frames have one block row. Interpolation between rows is exercised by the workload and by the frames of 16 and 24 lines, and ``FIELD_EDGES`` alternates ``vy`` by column so that one row still reaches the top and bottom edges.
* The directed commit cases rely on the RTL opening a frame about 26 cycles before its first pixel. If that changes, the acknowledge may no longer fall inside the lead, and ``frame_edges`` fails with a message that the lead was not reached rather than passing silently.
* The bench takes a ``COMMIT`` read of 1 more than 20 ``ctl_clk`` cycles after line 1 as proof that a frame did not take its commit. The interface description does not bound how soon the pending bit clears.
* The model counterexamples on a build with a write register (write at ``t+4``) are run only as the extra distance of ``forward_same_edge_write``, because the RTL has one build.
* The design review names a core reset at line 200 for S3. The bench resets at line 3 of a 24-line frame while row 2 is still to come, which needs the same realignment by ``vec_frame_start`` in a much shorter frame.
* Status bit 5 (line waited) is checked as set only where a row is made late on purpose, and as clear only after the slowest legal pace. Elsewhere either value is accepted.
* A ``STATUS`` read that overlaps a core reset or lies within 2 us of an event accepts either value of the affected bits. A ``COMMIT`` read between a frame start and line 1 of that frame accepts either value.
* For an entry whose value changes, the code table switch-over is checked only for pixels accepted before ``reg_req`` and after ``reg_ack``. Between the two, the bench sends no pixel of that entry.
* The bench does not check ``sfo_data`` while ``sfo_valid`` is low, and holds ``scan_in``, ``scan_en`` and ``test_mode`` at 0. Scan has its own shift simulation.
* Verilator has no unknown values, so the SRAM model's undefined read data becomes a random value. The bench finds its use through the data check, not through an X on ``sfo_data``.
* The early frame start and stray pixel cases in ``frame_edges`` give the next frame four line times to run (see frame start reach under Checks). The interface description gives no such time, and the block needs about 700 cycles. The cases run one after another, so a hang in one hides the cases after it, and the line starts among stray pixels are reached only when the stray pixels without them pass. The case that waits for a drain did not hang before the input stage took such frame starts, so it guards the rule rather than shows the hang.
* The sweep of a core reset over a ``TABLE_DATA`` write reaches the cycle in which the macro takes the write at one of its 32 points with seed 7, because the ``ctl_clk`` phase is fixed by the seed.
* The commit after a discarded line is checked against an opening that waits for the 80-cycle gap after the line's last pixel, with the frame start accepted at most 42 cycles after the gap. A commit acknowledged within that time may be taken by either frame, so the case relies on the acknowledge coming about 2.5 ``ctl_clk`` cycles after the line.
* The core reset with the pixel input one frame ahead comes after the ended frame has drained, and the waiting frame's ``vec_frame_start`` arrives during the bank sweep. A reset while the ended frame still drains, and vectors that arrive only after the next frame start waits at the pins, are not covered. The pixel input two frames ahead is reached only with the reset after the ended frame has drained and before any vector of the two waiting frames is sent. The vector input three frames ahead is reached with three core resets and the pixel source held back between them, and no larger lead is tested.
* A line start that ends a short line is judged by the model when it is transferred, and by the block only after the line's gap. A ``vec_frame_start`` taken into the block in between, while the next line lacks its rows, would make the two differ, so the model reports it as a bench error. No run sends a short line just before a line that can no longer get its rows, so that path of the discard is not covered.
* The held ``vec_frame_start`` that stops a frame's rows is reached only with a vector frame that ends after row 1 of a 24-line frame. A frame whose line 4 waits for row 1 behind a held start is not covered.
* The one-pixel first frame after a reset is tested with 8-line frames and one-row vector frames only.
* ``commit_resets`` simulates 2.35 ms against its watchdog of 3.0 ms. ``frame_edges``, ``resets`` and ``core_reset`` simulate 2.77, 3.06 and 2.82 ms, and each moves its watchdog forward as its later phases begin.
