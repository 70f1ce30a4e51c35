Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second reading of the plan against the requirements added six cases (S1 to S6), and the supply grid of release 1.1, read against a chip that can feed met5 only at the block's edges, four more (R12 to R15). Every finding below changed the plan or the specification, and each has the bench run or flow run that covers it. Bench runs are named by their ``+test`` plusarg (see the testbench page).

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
S3     The vector port has no frame marker, so after a core reset or a   serious   ``vec_frame_start`` marks the first vector of a frame. After a      ``+test=core_reset`` (core reset mid-frame and in the
       short frame the stored rows stay offset from the pixels                     reset or frame end, vectors are discarded until it arrives. The     blanking with the vector source running at full rate
                                                                                   frame starts of both inputs are counted through a core reset, and   and at its own pace), ``+test=resets`` (next
                                                                                   the frames that either input had started before it are dropped at   ``vec_frame_start`` held at the pins and in the block)
                                                                                   both
S4     After a short frame or core reset, the sequencer can find a       serious   ``sfo_frame_start`` marks the first word of each frame              ``+test=frame_edges``, ``+test=core_reset``
       frame boundary only by counting, so the image stays displaced
S5     A control reset that meets a frame opening with a commit          serious   The committed set has no reset. A frame that opens before the core  ``+test=commit_resets`` (control reset swept over a
       pending loads part of the committed set, so the frame runs                  sees the request fall takes all of it, and a later frame keeps the  frame opening in ``core_clk`` steps)
       with a mix of the old and new settings                                      working copies
S6     A core reset alone leaves the block disabled on 480 lines         serious   The core loads the last committed set again at most 10 ``ctl_clk``  ``+test=commit_resets`` (core reset mid-frame and
       while ``CONTROL`` reads enabled, until software commits again               cycles after the release, before its first frame. ``COMMIT`` reads  between frames, then after a control reset)
                                                                                   1 and setting writes wait until then
R12    The chip cannot feed a met5 strap along its length, since met5    serious   Sign-off's IR check feeds each net at the two ends of every strap   Sign-off ``ir`` with the end feed at both levels of
       is the kit's top metal. Fed only at the ends, the 1.6 um straps             (``signoff/rubicon_sfp.feeds.toml``, compared with the final        release run ``rel4``; ``make check-strap-feeds`` on
       of release 1.1 drop 53.7 mV (2.98%) on VDD in the frozen block              database by ``make check-strap-feeds``). The straps are 6.4 um      both final databases and in CI
       and 54.0 mV (3.002%) in the ECO, at bank 4 (run ``strap_ends``)             wide and run to the die edges
R13    Twice the met5 width does not reach 1.5%: only the lateral part   serious   The drop is sized as 1.5 + 52.5 x 1.44 / (k + 0.44) mV at k times   End-fed IR of the frozen and ECO databases in
       of the drop falls with the width, about 1.5 mV lies below met5              the old width in the specification (Supply grid). The straps are    ``rel4``, and of release 1.1's placement with the
       and the met1 rails carry about 30% of the lateral current, so               four times as wide, 1.03% estimated                                 new grid (run ``grid_swap``)
       the ECO's VDD drop at twice the width is about 32.5 mV (1.81%)
R14    The chip's rings cannot meet both nets' strap ends on met5,       serious   The chip's rings beside the west and east edges are on met4, one a  ``make check-strap-currents`` on sign-off's IR
       since VDD and VSS ends alternate 1.8 um apart up each edge. One             net, and each strap end crosses both as a met5 stub and joins its   currents at both levels, against the strap and a
       via4 is rated 2.49 mA and a strap end carries about 3 mA                    own ring through a via4 array. The integration notes give each      via4 array three cuts wide; the supply table of the
                                                                                   end's current and the via count                                     integration notes
R15    A regular pair's straps stand 1.8 um apart edge to edge. Widened  minor     Every strap widens away from the other strap of its pair and keeps  Sign-off ``drc``, ``routing`` and ``grid`` of
       about their centre lines to twice the width they are 0.2 um                 the 1.8 um gap, so the bank straps keep their vias on the ring      ``rel4`` at both levels, and of the grid on release
       apart, under the 1.6 um met5 spacing, and at three times they               bars                                                                1.1's placement (``grid_swap``)
       overlap
=====  ================================================================  ========  ==================================================================  ====================================================

Checked and found sound: the six-slot line ring, including a drain that spills into the next gap; the 720-cycle line and the 79% frame load; a latency of about 2,185 cycles against 2,912; the forwarding window of three merged words; the word fits (480 of 512, 240 of 256, 32 of 32 bits); the port budgets (7.18, 6.58 and 24.62 ns) and the macro area of 2.66 mm2.


Clock plan
----------

The binary ``core_clk`` tree that replaced the first pass's linear trunk was reviewed from its written design before it was built, against the requirements and the specification alone. The findings, recomputed from the kit's Liberty tables with the placement estimate for met3, are below with what the closing runs measured. A figure comes from ``clean_r4`` unless the row names another run, and the release runs ``rel2`` and ``rel3`` repeat the figures of ``clean_r4`` to the last digit, so you can check a figure in any of the three records. No row waits for a run any longer. The insertion delay (C1-3) stays outside the plan, and the spread of the group means at ss (C1-1) stays above its share of the skew budget. Where no closing run recorded a figure, the row says so.

=====  ================================================================  ========  ==================================================================  ====================================================
Id     Failing case                                                      Severity  Fix                                                                 Covered by
=====  ================================================================  ========  ==================================================================  ====================================================
C1-1   Laying the shorter branches longer by a tap offset adds only      serious   Branches are no longer lengthened. Every stage is balanced by       Group means 0.298 ns apart at ss and 0.131 ns at ff
       half the missing wire before the tap, so five of seven taps miss            measured arrivals on its load and input slew, on placement and      on the global routes of ``clean_r4``. At ss that is
       the matched 2,695 um by 6 to 9%, and the extra wire on a shared             again on the global routes                                          above the plan's 0.15 ns share of the skew budget
       branch net slows its sibling (tap arrivals 0.109 to 0.139 ns                                                                                    and within the flow's 0.45 ns stop. Port skew
       apart at ss)                                                                                                                                    0.264 ns (``clean_r4``, ``rel2``, ``rel3``), against
                                                                                                                                                       1.253 ns on the first pass (``clean_signoff``). Tap
                                                                                                                                                       arrivals were not recorded on their own
C1-2   The one-output branch point of the east side drives 0.044 pF      serious   The single stage stands beside its first branch point, so that its  The east groups' own arrivals were not recorded.
       against 0.14 to 0.26 pF for the others, so the east groups                  net carries the whole wire to its tap and is loaded like the        They lie within the 0.298 ns spread of all group
       arrive 0.28 ns early at ss                                                  second branch points' nets                                          means at ss on the global routes of ``clean_r4``
C1-3   Insertion of about 4.3 ns at ss against the plan's 3 to 3.5 ns.   serious   Not fixed, and the insertion stays outside the plan's 3 to 3.5 ns   Setup +1.652 ns at ss after the tree (``clean_r4``).
       5% OCV on the part below the two side drivers costs about 0.43              at ss. It measures 4.418 ns at ss, 2.486 ns at tt and 1.657 ns at   Sign-off, with the OCV and the uncertainty in, gives
       ns, more than the 0.38 ns setup uncertainty                                 ff in ``clean_r4``, against 5.9 to 6.6 ns at ss on the first        setup WNS +0.676 ns at ss and hold WNS +0.050 ns at
                                                                                   pass's trunk (record ``binary_tree``). The ECO level reads          ff (``rel2``, ``rel3``)
                                                                                   4.568 ns at ss in ``rel2`` and ``rel3``. ``ctl_clk`` measures
                                                                                   1.929, 1.072 and 0.718 ns (``clean_r4``)
C1-4   A clock gate (``sdlclkp_4``) is 0.16 to 0.22 ns slower than a     serious   Each gate is fed by a ``clkbuf_16`` of its own beside it, so gated  The gated ``core_clk`` groups' own arrivals were not
       ``clkbuf_16`` leaf driver at the same load, which the balancing             and free groups are one stage apart and balanced by measurement     recorded. They lie within the 0.298 ns spread of all
       plan leaves out                                                                                                                                 group means at ss on the global routes of
                                                                                                                                                       ``clean_r4``. The ``ctl_clk`` groups, two of them
                                                                                                                                                       behind gates, lie 0.020 ns apart there
C1-5   Balancing buffers hang on trunk nets that are dont-touch and      minor     Only the band nets carry the rule. The tap nets, which carry the    Balance on the global routes 0.167 ns at ss and
       carry a non-default rule, so the promised rebalance on the                  balancing buffers, keep the default rule, and the global-route      0.076 ns at ff (``rel6``; a single tap setting left
       global routes cannot edit them                                              stage releases them to set the taps and the groups, then the taps   0.575 ns at ss on the same placement, run
                                                                                   and the groups once more, and stops above 0.45 ns                   ``repair_groute``), against 0.298 ns at ss in
                                                                                                                                                       ``clean_r4``. The fault cases of ``make
                                                                                                                                                       clock-balance-fault`` last ran in ``tap_centre``,
                                                                                                                                                       where both stopped the rebalance, and no closing run
                                                                                                                                                       repeated them
C1-6   The ban list misses the other drive-1 clock cells,                minor     Both cells are in the kit update's ban, so the updated Liberty      ``make check-dont-use`` on the frozen final database
       ``lpflow_clkbufkapwr_1`` and ``lpflow_clkinvkapwr_1``                       marks them dont-use and the banned-instance check names them. The   (every ``lpflow`` cell) and on the ECO database (the
                                                                                   trunk builder sets the flow's own dont-use list, which holds every  same with the kit's ban), and ``make check-banned``
                                                                                   ``lpflow`` cell, again after the local trees, so the repair in the  with the full ban on the ECO database, in ``rel5``
                                                                                   clock tree stage cannot use them
C1-7   No slew limit is stated for the trunk. Trunk slews reach 0.59 ns  minor     The plan now limits a register's clock pin to 150 ps at tt and      Clock-pin slew 108.5 ps at tt in ``clean_r4``,
       at ss, and the last level of a local tree must stay under about             lets the trunk nets reach 0.6 ns at ss (0.4 ns at tt). A local      ``rel2`` and ``rel3``, against 1,359 ps on the first
       45 fF per ``clkbuf_4`` for the 150 ps limit at the clock pins               tree net with a register over 150 um from its driver is split into  pass (``clean_signoff``). Trunk slews were not
                                                                                   regions of at most 120 um, each fed by a ``clkbuf_8``               recorded in a closing run. Sign-off found no slew
                                                                                                                                                       over 1.0 ns at any corner in ``rel2`` and ``rel3``
C1-8   The write channels hold 144 and 317 sinks, far fewer than the     minor     The write channels and end zones join the outer clusters, and       The local tree depth of each group was not recorded
       other taps, so their local trees cannot have the common depth               every leaf region holds at most 400 sinks                           in a closing run. The balancing puts at most three
       without a chain of balancing buffers                                                                                                            buffers in front of a group, and ``binary_tree``
                                                                                                                                                       measured three at most, against 22 on the first pass
=====  ================================================================  ========  ==================================================================  ====================================================
