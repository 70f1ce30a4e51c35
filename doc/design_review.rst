Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second reading of the plan against the requirements added six cases (S1 to S6). Every finding below changed the plan or the specification, and each has the bench run or flow run that covers it. Bench runs are named by their ``+test`` plusarg (see the testbench page).

=====  ================================================================  ========  ==================================================================  ====================================================
Id     Failing case                                                      Severity  Fix                                                                 Covered by
=====  ================================================================  ========  ==================================================================  ====================================================
R1     With ``sfo_ready`` registered, a 1, 0, 1 pattern loses or         serious   The live ``sfo_ready`` enables ``sfo_valid`` and the 64 output      ``+test=backpressure`` (random ``sfo_ready`` every
       repeats a word, or halves the rate if the copy waits                        registers. Drain issue uses a credit count, not ``sfo_ready``       cycle, every word taken once), ``sfo_ready`` paths
                                                                                                                                                       in placed timing
R2     Vertical motion that changes across a block row leaves whole      serious   Hole fill from the left, then the line's leftmost written entry,    ``+test=holes``
       destination lines with no write                                             then the same pixel of the bank's previous output line
R3     Lines ``8r+4`` onwards need vector row ``r+1`` while it is        serious   Row ``r+1`` must be complete before line ``8r+4``. ``vec_ready``    ``+test=vectors`` (slowest legal pace, late row)
       still loading                                                               admits it from line ``8r-4``. A late row holds ``pix_ready`` low
R4     A code table write that stalls a lookup makes a line 721          minor     Writes go to port 0 in the cycle they arrive, with a bypass for a   ``+test=table_reload``
       cycles long                                                                 lookup of the same entry
R5     A control reset alone resets the enable, offsets and line         serious   Working copies in the core, cleared only by ``core_rst_n`` and      ``+test=ctl_reset``
       count of the running core                                                   loaded at a frame start after a commit
R6     After a core reset, counters restart at (0, 0) and merge the      serious   Discard pixels until ``pix_frame_start``. An early frame start      ``+test=core_reset``, ``+test=frame_edges``
       new frame into undrained slots                                              ends and drains the frame. Status bits record each event
R7     ``vy`` = -8 at offset +1/2 writes line ``y-4``, the slot of a     minor     Clip the vector fields at the input and ``dy`` to -2 .. 2           ``+test=vectors``
       line that is filling
R8     A rotated bank's met4 ring bars run east-west, so a regular met5  serious   A met5 strap exactly over each ring bar, four full-length straps    Floorplan check in CI (macro supply pins on grid
       grid reaches no bank                                                        shared by all eight banks                                           vias), sign-off ``macros``, ``grid`` and ``ir``
R9     A one-for-one swap of banned delay cells loses about 190 ps of    serious   Redo hold repair with the banned cells as don't-use. Keep hold      Hold-buffer area figure of the frozen and the
       hold in the kit-update ECO                                                  buffers under 2.5% of cell area before the ECO                      ECO runs, fast-corner hold slack of the ECO
R10    Utilization without tap cells reads 45% where sign-off counts     minor     Count cells, taps and macros over the core at the first placement   Utilization figure of the floorplan check and the
       46%                                                                         with scan                                                           placed run
S1     A sequencer that waits for ``sfo_valid`` before raising           serious   Output registers load when ``sfo_ready`` is high or ``sfo_valid``   ``+test=backpressure`` (sink that waits for
       ``sfo_ready`` deadlocks the block, since drain issue waited on              is low. Drain issue depends only on buffer room                     ``sfo_valid``)
       the registered ``sfo_ready``
S2     A fast pan (+62 pixels per frame at offset +1/2) leaves columns   serious   Each slot keeps its leftmost written entry, which fills the holes   ``+test=holes`` (white image, uniform pan)
       0 to 30 without a left neighbour, and a fill from above copies              on its left
       0 through the whole frame
S3     The vector port has no frame marker, so after a core reset or a   serious   ``vec_frame_start`` marks the first vector of a frame. After a      ``+test=core_reset`` (core reset mid-frame with the
       short frame the stored rows stay offset from the pixels                     reset or frame end, vectors are discarded until it arrives          vector source running)
S4     After a short frame or core reset, the sequencer can find a       serious   ``sfo_frame_start`` marks the first word of each frame              ``+test=frame_edges``, ``+test=core_reset``
       frame boundary only by counting, so the image stays displaced
S5     A control reset that meets a frame opening with a commit          serious   The committed set has no reset. A frame that opens before the core  ``+test=commit_resets`` (control reset swept over a
       pending loads part of the committed set, so the frame runs                  sees the request fall takes all of it, and a later frame keeps the  frame opening in ``core_clk`` steps)
       with a mix of the old and new settings                                      working copies
S6     A core reset alone leaves the block disabled on 480 lines         serious   The core loads the last committed set again at most 10 ``ctl_clk``  ``+test=commit_resets`` (core reset mid-frame and
       while ``CONTROL`` reads enabled, until software commits again               cycles after the release, before its first frame. ``COMMIT`` reads  between frames, then after a control reset)
                                                                                   1 and setting writes wait until then
=====  ================================================================  ========  ==================================================================  ====================================================

Checked and found sound: the six-slot line ring, including a drain that spills into the next gap; the 720-cycle line and the 79% frame load; a latency of about 2,185 cycles against 2,912; the forwarding window of three merged words; the word fits (480 of 512, 240 of 256, 32 of 32 bits); the port budgets (7.18, 6.58 and 24.62 ns) and the macro area of 2.66 mm2.


Clock plan
----------

The binary ``core_clk`` tree that replaced the first pass's linear trunk was reviewed from its written design before it was built, by a reviewer who had only the requirements and the specification. The findings, recomputed from the kit's Liberty tables with the placement estimate for met3, are below. Rows marked open wait for the clock figures of a closing run.

=====  ================================================================  ========  ==================================================================  ====================================================
Id     Failing case                                                      Severity  Fix                                                                 Covered by
=====  ================================================================  ========  ==================================================================  ====================================================
C1-1   Laying the shorter branches longer by a tap offset adds only      serious   Branches are no longer lengthened. Every stage is balanced by       Tap and group arrivals at ss and ff on placement and
       half the missing wire before the tap, so five of seven taps miss            measured arrivals on its load and input slew                        global routes (open)
       the matched 2,695 um by 6 to 9%, and the extra wire on a shared
       branch net slows its sibling (tap arrivals 0.109 to 0.139 ns
       apart at ss)
C1-2   The one-output branch point of the east side drives 0.044 pF      serious   The single stage stands beside its first branch point, so that its  Group arrivals of the east cluster (open)
       against 0.14 to 0.26 pF for the others, so the east groups                  net carries the whole wire to its tap and is loaded like the
       arrive 0.28 ns early at ss                                                  second branch points' nets
C1-3   Insertion of about 4.3 ns at ss against the plan's 3 to 3.5 ns.   serious   Not fixed. The tree measures 4.4 to 4.8 ns at ss on placement.      Insertion at ss, tt and ff and setup WNS of the
       5% OCV on the part below the two side drivers costs about 0.43              Setup keeps +1.5 ns at ss after the tree                            closing run (open)
       ns, more than the 0.38 ns setup uncertainty
C1-4   A clock gate (``sdlclkp_4``) is 0.16 to 0.22 ns slower than a     serious   Each gate is fed by a ``clkbuf_16`` of its own beside it, so gated  Gate group arrivals (open)
       ``clkbuf_16`` leaf driver at the same load, which the balancing             and free groups are one stage apart and balanced by measurement
       plan leaves out
C1-5   Balancing buffers hang on trunk nets that are dont-touch and      minor     Only the band nets carry the rule. The tap nets, which carry the    Balance on the global routes (0.334 ns at ss, run
       carry a non-default rule, so the promised rebalance on the                  balancing buffers, keep the default rule, and the global-route      ``tap_centre``), fault cases in ``make
       global routes cannot edit them                                              stage releases them to set the taps and the groups again and stops  clock-balance-fault``
                                                                                   above 0.45 ns
C1-6   The ban list misses the other drive-1 clock cells,                minor     Every ``lpflow`` cell is dont-use in every stage of the flow, so    Banned-instance check of the frozen and the ECO
       ``lpflow_clkbufkapwr_1`` and ``lpflow_clkinvkapwr_1``                       neither can appear                                                  database
C1-7   No slew limit is stated for the trunk. Trunk slews reach 0.59 ns  minor     Not written into the plan yet                                       Clock-pin slew at tt of the closing run (open)
       at ss, and the last level of a local tree must stay under about
       45 fF per ``clkbuf_4`` for the 150 ps limit at the clock pins
C1-8   The write channels hold 144 and 317 sinks, far fewer than the     minor     The write channels and end zones join the outer clusters, and       Local tree depth per group in the tree report
       other taps, so their local trees cannot have the common depth               every leaf region holds at most 400 sinks
       without a chain of balancing buffers
=====  ================================================================  ========  ==================================================================  ====================================================
