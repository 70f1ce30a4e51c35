Rubicon-SFP specification
=========================

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. The panel shows each frame as eight weighted PWM subfields. With a fixed code, a moving edge breaks into false contours, because the eye tracks the edge while the subfields are shown at different times. The block shifts each subfield of each pixel along that pixel's motion vector by the subfield's temporal offset from mid-frame, so that the tracking eye integrates the right gray level.

The block takes one source pixel per ``core_clk`` cycle at 79 MHz, looks up its subfield code, interpolates its motion vector, projects each subfield to its destination, scatters the result into one SRAM bank per subfield, and drains finished lines to the subfield sequencer. It is one flat level, ``rubicon_sfp``, on sky130hd, with ten SRAM macros. The ports and registers are defined in the interface description, which this document does not repeat.

Data flow
---------

.. code-block:: text

   pix_* --> sfp_input --> sfp_coder (code table) --+
                                                     +--> sfp_drain (op merge) --> sfp_distribute --> sfp_lane[s] --> sfp_bank[s] --> sfo_*
   vec_* --> sfp_vector (vector store) -------------+
   reg_* --> sfp_regs (ctl_clk) --> working settings in the core

======================  ================  =============================================================================
Unit                    Module            Job
======================  ================  =============================================================================
Input stage             sfp_input         Pixel handshake, x and y counters, line and frame control, the 80-cycle drain gap
Coder                   sfp_coder         Code table lookup, subfield bits and weights
Vector unit             sfp_vector        Vector store, confidence threshold, bilinear interpolation
Drain control           sfp_drain         Clear sweep after reset, drain scheduling and credits, merge of pixel and drain operations
Distribution            sfp_distribute    Equal-depth register tree from the centre to every slice
Projection lane         sfp_lane          Scales the vector by the subfield offset, forms the destination, drops it outside the frame
Scatter bank            sfp_bank          Read-modify-write pipeline with forwarding, drain-clear, hole fill, output byte buffer
Register port           sfp_regs          Register file on ``ctl_clk``, handshakes into the core domain, code table access
Wrappers                sfp_sram_256x32,
                        sfp_sram_512x32,
                        sfp_clock_gate,
                        sfp_sync
======================  ================  =============================================================================

A slice ``s`` (0 to 7) is one lane and one bank, and serves subfield ``s`` and output byte ``s``. ``LANES`` (6 to 8, set to 6 after the first synthesis) sets how many slices project. With six, slices 0 and 1 (the two lightest subfields) keep their banks and drain but write every pixel at its source position, with the same pipeline depth.

Every slice sees the same operation in the same cycle, so the eight banks and the drain work in lockstep. An operation is a pixel operation, a drain operation (read, clear and send one word) or a sweep operation (clear one word without sending it).

Formats
-------

Code table entry
~~~~~~~~~~~~~~~~

The code table has 256 entries of 32 bits, indexed by the gray level.

==========  ===================================================================
Bits        Field
==========  ===================================================================
7:0         Subfield code. Bit ``s`` is the value of subfield ``s``
31:8        Arbitration weights. The weight of subfield ``s`` is bits ``8+3s+2 : 8+3s``
==========  ===================================================================

A weight of 0 in the table is used as 1, so that the coder never produces a hole. The weight of an entry decides collisions in its subfield's bank (see below).

Vector interpolation
~~~~~~~~~~~~~~~~~~~~

An incoming vector is clipped to ``vx`` in -63 .. 63 and ``vy`` in -4 .. 4, so the field values -64, -8 .. -5 and 5 .. 7 are legal. A vector whose confidence is below the working ``THRESHOLD`` is used as (0, 0). The threshold is applied when the vector is read, so a vector stored before a frame start uses the threshold of the frame that reads it.

Each vector belongs to the centre of its 8x8 block (pixel ``8c + 3.5``, line ``8r + 3.5``). A pixel at column ``x`` of line ``y`` uses the four nearest block centres. With ``i = x mod 8`` and ``c = floor(x / 8)``:

* if ``i < 4``, the left column is ``c - 1``, the right column ``c`` and the right weight ``2i + 9``
* otherwise the left column is ``c``, the right column ``c + 1`` and the right weight ``2i - 7``

The rows follow the same rule with ``j = y mod 8`` and ``r = floor(y / 8)``: the upper row is ``r - 1`` or ``r`` and the lower row ``r`` or ``r + 1``, with the lower weight ``2j + 9`` or ``2j - 7``. Columns are clipped to 0 .. 79 and rows to 0 .. ``R - 1``, which repeats the edge vectors. Weights are in sixteenths, and the other weight of each pair is 16 minus this one.

The interpolated vector has 8 fraction bits and is exact:

.. code-block:: text

   top    = (16 - hr) * V[upper][left] + hr * V[upper][right]
   bottom = (16 - hr) * V[lower][left] + hr * V[lower][right]
   v256   = (16 - vr) * top + vr * bottom

for each component, where ``hr`` and ``vr`` are the right and lower weights. ``vx256`` lies in -16,128 .. 16,128 and ``vy256`` in -1,024 .. 1,024.

Projection
~~~~~~~~~~

Subfield ``s`` has a working offset ``o`` in 1/64 frame, clipped to -32 .. 32 (at most half a frame either way). The shift is rounded to the nearest whole pixel and line, halves upwards:

.. code-block:: text

   dx = floor((vx256 * o + 8192) / 16384)
   dy = floor((vy256 * o + 8192) / 16384), clipped to -2 .. 2

so ``dx`` lies in -31 .. 32. The destination is ``x' = x + dx`` on line ``y' = y + dy``. A destination with ``x'`` outside 0 .. 639 or ``y'`` outside 0 .. ``LINES - 1`` is dropped. With six lanes, slices 0 and 1 use ``dx = dy = 0``.

Bank word
~~~~~~~~~

A bank holds six line slots of 80 words (words 0 to 479 of 512). Destination line ``d`` uses slot ``d mod 6``, and pixel ``x'`` lies in word ``80 * (d mod 6) + floor(x' / 8)`` as entry ``x' mod 8``. Entry ``e`` is bits ``4e+3 : 4e`` of the word: the subfield bit above a 3-bit weight. Weight 0 marks a hole.

Collisions
~~~~~~~~~~

A pixel's entry replaces the stored entry only if its weight is strictly greater. On equal weights the earlier pixel in source order stays. Pixels reach the banks in source order, so this is the order of transfer at ``pix_*``.

Hole fill
~~~~~~~~~

When line ``d`` of bank ``s`` is drained, each hole takes, in this order:

#. the nearest written entry on its left in the same line,
#. otherwise the leftmost written entry of the line (the nearest on its right),
#. otherwise, when the line has no written entry at all, the same pixel of the line that bank ``s`` sent before it in the same frame (line ``d - 1`` after its own fill), and 0 for line 0 of a frame.

A written entry sends its own bit. Step 2 is the fix for a fast pan: with a uniform shift of 31 pixels to the right, columns 0 to 30 of every line are holes with no written entry on their left, and a fill from the line above would copy 0 down the whole frame. The bank keeps, for each slot, the column and bit of its leftmost written entry, updated at the merge of every pixel operation that wins, so the fill of the first words needs no look-ahead.

Reference model
~~~~~~~~~~~~~~~

The output of a frame is fully defined by the rules above, applied to the pixels in source order, the frame's vectors and the working settings of the frame. The testbench's scoreboard is a model written from this section and the interface description.

Pipeline
--------

A pixel takes about ten cycles from its transfer to its bank read. All timing below is in ``core_clk`` cycles.

==================  ======================================================================================
Stage               Work
==================  ======================================================================================
Input register      ``pix_*`` registered at the pins, then a two-entry skid buffer
Issue               x and y assigned, line and frame rules applied, code table read address registered
Table read          Read data after the falling edge, captured at the next rising edge
Coder               Eight bits and weights registered
Vector              Window of four vectors, two interpolation stages beside the coder
Root                ``sfp_drain`` merges the pixel operation or a drain or sweep operation
Distribution        Two register hops from the centre to each slice, equal depth
Lane                Input register, multiply, destination and range check, bank address
Bank                Read, capture, merge with forwarding, write
Output              Hole fill, byte buffer, output register beside the pin
==================  ======================================================================================

Scatter bank
~~~~~~~~~~~~

Every operation is a read-modify-write that takes one cycle of both SRAM ports. An operation whose address is registered by the SRAM at edge ``t`` is captured at ``t + 1``, merged and registered at ``t + 2``, and written on port 0 at ``t + 3``. A read and a write of one address at the same edge give undefined read data. A younger operation on the same word therefore takes the newest of the merged words of the three operations ahead of it from the forwarding table, and its own read data only when none of them matches. The merge of a drain or sweep operation writes 0. The forwarded word of a drain operation goes to the hole fill.

The read data comes 0.38 to 0.53 ns after the falling edge in the typical-only model, so the capture register sits beside the read port and does nothing else. The weight compare, entry merge and forwarding select form one single-cycle loop, which is kept inside the slice's read channel.

Drain and line slots
~~~~~~~~~~~~~~~~~~~~

Destination line ``d`` is complete once every pixel of source line ``d + 2`` has been issued. Its slot is needed again for line ``d + 6``, which source line ``d + 4`` is the first to write. The rules are:

* After source line ``n`` has been issued, line ``n - 2`` may be drained. After the frame's last line, every remaining line may be drained.
* ``pix_ready`` is low for 80 cycles after every line, so the root has 80 free cycles per line, exactly one line of drain operations.
* Before the first pixel of source line ``n + 1`` is issued, every drain operation of line ``n - 3`` has been issued.
* Drain operations are issued in free root cycles, in line and word order, and only while the output buffer has room for every drain operation in flight and this one. The room does not depend on ``sfo_ready``, so the first word of a frame appears even if the sequencer waits for ``sfo_valid``.

The output capacity is the byte buffer plus the output register. A drain operation is counted from its issue until its word is transferred at ``sfo_*``, so the count needs no knowledge of the pipeline depth. With a buffer of 16 entries the capacity covers the pipeline, and a sink that is always ready takes one word per cycle.

When a drain spills into the next line because ``sfo_ready`` was low, the third rule holds the input. The drain of a line that has no pixel written is the same as any other.

Frame control
~~~~~~~~~~~~~

A frame opens when all output lines of the previous frame have been issued, the banks have been cleared after a core reset, a pixel with ``pix_frame_start`` is waiting at the pins after the 80-cycle gap of the last line there, and row 0 of the frame's vectors is stored. At that point the core copies committed settings into its working copies, and the vector unit loads the window for line 0 before the pixel is accepted, so line 0 starts without a bubble. A frame start that is accepted while the frame before it still runs (inside a line, after a line's gap, after discarded pixels or after a short last line) waits in the input buffer, and its frame opens as soon as the frame before it has ended. Whether such a frame takes a pending commit is decided when its frame start is accepted, so that the commit rule of the interface holds for every frame. A frame start offered between lines after line 0 is accepted without waiting for rows, drains or the window, because it ends the frame. Between lines after line 0, once the vector unit holds the next frame's ``vec_frame_start`` while the rows of the next line are short, those rows cannot come, since the vector unit takes no vector until the frame ends: the input stage then accepts every pixel and discards all but a frame start, line starts included, so that a source that holds a stray pixel until it is taken still brings the frame start that ends the frame. The held start is judged a cycle after the stored-row count has caught up with the row's last vector. The frame ends after ``LINES`` source lines and the drain of its last lines, or at an early frame start, which ends the frame and drains every written line first. Between the end of a frame and the next frame start, pixels are discarded.

The input stage counts the frame starts taken at the pixel and the vector input, in four-bit counters and a four-bit first-frame number that only a reset of both domains clears. At the release of a core reset it sets the first frame after the reset to one more than the larger count, judged by the sign of the counts' difference. The pixel input can lead by up to two frames: an early frame start taken inside a line and the next frame's start in the following cycle wait in the input buffer together, while the vector input may not yet have started either. The vector input can lead by up to two frames while frames run (its next frame start taken into the vector unit while a row is still short, with the frame's own pixel frame start still at the pins), and by three after a core reset: it takes row 0 of the first frame while the pixel input still drops the frames before it. Each core reset in that window can raise its lead by one more, and the four-bit difference holds leads from seven frames of the vector input to eight of the pixel input. Until each input reaches the first frame, a frame start whose number is below it is discarded like other pixels or vectors; the pixel input numbers a frame start at its pins, one above its count, and the vector unit after its pin register has counted it, and the same comparison ends the realignment, so a frame start in the cycle after the first one is kept. The two inputs stay paired whatever point of the frame the reset hits.

Vector store
~~~~~~~~~~~~

The vector store is a 256x32 macro holding three block rows of 80 vectors, one vector to a word: row ``r`` of a frame is in slot ``r mod 3`` (word ``80 * (r mod 3) + c``). The rows in use are the two that the current line interpolates between, and the third is loading. Row ``r + 1`` loads into the slot of row ``r - 2``, which line ``8r - 4`` no longer reads. A lookup therefore never reads a slot that is being written. At a frame end, every slot becomes free and the next frame starts again at slot 0.

The vector unit keeps the four vectors of the current column pair for the current two rows in registers and prefetches the next column pair from port 1 while the pixels of the current one are issued. The 80-cycle gap at each line start gives time to load the first pair.

Code table
~~~~~~~~~~

The code table is a 256x32 macro. Pixel lookups use port 1 in every issue cycle. Register accesses use port 0 in the core domain: a write is done in the cycle it arrives from the register port, with no stall, and a lookup of the same address in that cycle takes the written entry through a bypass. The port's inputs come from registers without reset, so a core reset changes them only at a clock edge, and the macro takes a write at the edge that raises the core's acknowledge. A write cut by a core reset is done once more after it.

Clocks, resets and modes
------------------------

================  ===============  ================  ======================================
Mode              ``core_clk``     ``ctl_clk``       Case analysis
================  ===============  ================  ======================================
``func``          12.66 ns         50 ns, async      ``test_mode`` = 0, ``scan_en`` = 0
``shift``         50 ns            50 ns             ``test_mode`` = 1, ``scan_en`` = 1
================  ===============  ================  ======================================

Setup uncertainty is 0.38 ns and hold uncertainty 50 ps in both modes. Every crossing between the domains is a two-stage synchronizer or held data qualified by one, bounded by ``set_max_delay`` of one core period.

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The control reset has a second synchronizer in the core domain, and the input stage's frame counts are cleared only while both synchronized resets are asserted. ``test_mode`` forces the synchronized resets inactive, so the scan chains control every flip-flop.

The register port crosses into the core with two four-phase handshakes, each a request level synchronized into the core and an acknowledge level synchronized back, with the data held by the control side:

* Core access (``TABLE_DATA``, ``STATUS``): address, write flag and data are held while the request is high. The core does the access, holds the read data and raises its acknowledge.
* Commit: the control domain copies the settings into a committed set, held while the request is high. The core copies that set into its working registers at the next frame start, or at once while its working copies are cleared after a core reset, and then acknowledges.

A reset of one domain alone leaves the other running. A control reset drops the request, so the core sees it fall and drops its acknowledge. A core reset drops the acknowledge, and an access that was waiting starts again after the reset. The minimum reset lengths in the interface description cover these synchronizers.

A core reset alone also clears the working copies, and the core then takes the last committed set again. The core sets a flag (``settings_missing``) at the reset and clears it when it next loads a committed set. Once the control domain sees the flag through its own synchronizer, it marks a commit pending, provided a commit has been made since the last control reset and none is pending already. While the flag is set and no frame has opened since the reset, the core loads a committed set in the cycle the synchronized request arrives rather than at a frame start. The working copies therefore still change only between frames, and a request that arrives in the cycle of the first opening is loaded at that opening. A core reset of the minimum length raises the request before the core leaves reset, so the reload completes, and ``COMMIT`` reads 0 again, at most 10 ``ctl_clk`` cycles after ``core_rst_n`` is released. Writes to settings and to ``COMMIT`` wait until then, as for any pending commit, and one that was held behind the reload takes effect at a frame start. The core has loaded the set within 5 ``core_clk`` cycles of its release, long before row 0 of the first frame's vectors can be stored, so that frame runs with the committed set. After a control reset, and until the first commit that follows it, there is nothing to take again, and a core reset leaves the working copies at their reset values. A control reset during the reload drops the request, so the core either has loaded the whole committed set or keeps its reset values.

After ``core_rst_n`` is released, ``sfp_drain`` issues 480 sweep operations, one for each slot word, before ``pix_ready`` first rises, so the banks hold no data from before the reset.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``sfp_clock_gate``, test enable on ``scan_en``) cut the clock of register groups that hold still for many cycles: each bank's previous-line shift register (which moves only on drain operations), the vector window, and the register file. Every flip-flop is a scan flip-flop, on four chains stitched by location from west to east, with the control-domain flops at the head of chain 0 and a lockup latch where a chain changes clock.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north pin between the two tables and feeds a binary trunk along the north band, in the 30 um of rows above the tables (y = 1,260.5 um). Two side drivers at the pin split the clock east and west. Each side splits twice more along the band, and each end of the trunk is a tap, a buffer at the centre of the leaf drivers of one cluster of sinks: the last band net drops from the band down a free column to it, so that the long wire is carried on the wide rule by a ``clkbuf_16`` and the tap net stays short. A tap drives the leaf drivers of its cluster: a ``clkbuf_16`` at the centre of each region of at most 400 ungated sinks, and the cluster's clock gates. Each gate is moved to the centre of the flops that it gates and fed through a ``clkbuf_16`` of its own beside it. The tree builder then finishes a local tree on the output net of every leaf driver and gate. The SRAM clock pins hang on those local trees beside their flops. The sinks beside and above the tables (input registers at the north pins) form one group, in the cluster that holds most of them: a ``clkbuf_16`` at their centre, fed from the tap through two ``clkbuf_16`` beside it, with a local tree of its own. The two stages stand in for the depth of the larger local trees. Split at the pin into two groups, the seven sinks east of it stayed 0.285 ns early after balancing with one feed buffer, and 0.36 ns early on the global routes with two. A local tree that reached them through the gap between the tables routed 1 ns later than estimated, and a copy of the nearest last-level buffer below the tables, fed by a 400 um net at the last level, reached them 0.885 ns after the mean at ss with 1.05 ns of clock slew (run ``tap_centre``).

The clusters are bounded by the middles of banks 2, 3, 4 and 5 and by the pin, so that each read channel holds one cluster with the bands beside it, and the centre zone two. The write channels and the end zones belong to the outer clusters, because on their own they hold too few sinks (144 and 317 in the write channels) for a local tree of the common depth. A cluster west of the pin is served from the west side. Every branch point stands at the centre of the sinks that it serves, gated flops included.

=================  ===============  ======  =========  ==========  ======  ==========  =============
Tap                Span, x (um)     Flops   SRAM pins  Gates       Sinks   Tap x (um)  Leaf drivers
=================  ===============  ======  =========  ==========  ======  ==========  =============
``west``           10 to 1,496      1,547   5          2 (1,280)   2,832   726         4 and 2 gates
``read1``          1,496 to 2,110   1,267   2          1 (640)     1,909   1,818       4 and 1 gate
``centre_west``    2,110 to 2,917   1,037   3          2 (771)     1,811   2,402       3 and 2 gates
``centre_east``    2,917 to 3,723   358     3          0           361     3,431       1
``read2``          3,723 to 4,337   1,335   2          2 (1,280)   2,617   4,071       4 and 2 gates
``east``           4,337 to 5,773   1,822   5          2 (1,280)   3,107   5,193       5 and 2 gates
=================  ===============  ======  =========  ==========  ======  ==========  =============

The counts are those of the repaired placement of the fixed outline, with the gated flops in brackets. The control flops in the west zone are on ``ctl_clk`` and are not listed. The tap x is that of the first design, in which each tap stood on the band. Each tap now stands at the centre of its leaf drivers (run ``tap_centre``): ``west`` at (712, 534) um, ``read1`` at (1,823, 646), ``centre_west`` at (2,534, 601), ``centre_east`` at (3,073, 764), ``read2`` at (4,068, 536) and ``east`` at (5,155, 520). A point over a macro would be moved to the macro's nearest edge.

In the first design the taps stood on the band, and their nets ran up to 1.3 mm down the channels to the leaf drivers. The balancing on placement estimates had made several taps and leaf drivers ``clkbuf_8`` to ``clkbuf_2``. On the global routes the router took those nets round the table macros, the weak cells drove them 0.6 to 1 ns later than estimated (1.83 ns of slew on the ``centre_west`` tap net at ss), and the group means spread 1.93 ns at ss. Balancing on the routes brought that only to 1.12 ns.

Branch points
^^^^^^^^^^^^^

===========================  ========  ===================================
Node                         x (um)    Serves
===========================  ========  ===================================
Side drivers                 2,916.5   the west and the east half
West first branch point      1,520     ``west``, ``read1``, ``centre_west``
East first branch point      4,584     ``centre_east``, ``read2``, ``east``
West second branch point     2,125     ``read1`` and ``centre_west``
East second branch point     3,949     ``centre_east`` and ``read2``
Single stages                1,520     ``west``
Single stages                4,584     ``east``
===========================  ========  ===================================

Each side has three clusters, so the outer cluster of each side is reached through a stage with one output. That stage stands beside its first branch point, so that its own net carries the whole wire to its tap and is loaded like the nets of the second branch points. Every tap is the fourth stage from the pin and every leaf driver the fifth. A gate is the sixth, behind its feed buffer, because without it the compact gated groups arrived 0.4 to 0.9 ns before the ungated regions.

The wire from the pin to the taps, counted from cell to cell, is 2,912 to 3,701 um, and from a tap to its leaf drivers 3 to 795 um (run ``tap_centre``). The shorter branches are not laid longer. Each stage's delay is set by the load on its net, and extra wire on a branch that shares its net with a sibling slows both, so matched lengths do not give matched arrivals. The trunk is balanced by measured arrivals instead, as described below.

Stages and cells
^^^^^^^^^^^^^^^^

Every trunk stage is a ``clkbuf_16``, the strongest clock buffer in the kit, so that the paths scale alike from ss to ff. Up to 1.8 mm a repeater adds more intrinsic delay than it saves in load, so the long nets have none. The delays are at ss, from the Liberty tables with the placement estimate for met3 (0.157 ohm and 0.215 fF per um); the wire of the second stages and taps is the half-perimeter of their nets on the cell places of run ``tap_centre``, not a routed length.

====================  ==========  =================================  ===============  ============
Stage                 Cells       Drives                             Wire (um)        Delay (ns)
====================  ==========  =================================  ===============  ============
Side drivers          2           a first branch point               1,396 / 1,668    0.55 to 0.67
First branch points   2           a second branch point and a        1,500 to 1,700   0.70 to 0.85
                                  single stage
Second stages         4           one or two taps, down from the     1,290 to 1,720   not estimated
                                  band                                                again
Taps                  6           the leaf drivers of the cluster    10 to 1,420      not estimated
                                                                                      again
Leaf drivers          21 and 9    the root of a local tree           up to 300        0.40 to 0.55
Local tree            builder     up to 400 ungated or 640 gated     within region    0.8 to 1.3
                                  sinks
====================  ==========  =================================  ===============  ============

The insertion delay at ss is therefore about 4.5 ns on placement estimates, above the 3 to 3.5 ns first aimed at. The net of each branch point carries the wire of both of its branches, and 3.5 ns would need about 0.12 fF per um of trunk wire. Because the two sides share only the pin net, the whole insertion delay is uncommon to a register pair across the halves, and 5% of OCV early and late costs about 2 x 0.05 x 4.5 = 0.45 ns of setup at ss, and about 0.19 ns of hold at ff (1.9 ns of insertion). Note that OCV does not widen the port-register window, because the derate scales every arrival alike.

Balancing
^^^^^^^^^

The arrivals are balanced at ss on placement estimates, in two steps. First each tap is set for the mean arrival of its groups against the latest tap, with up to two ``clkbuf_8`` in front of it; the tap itself stays a ``clkbuf_16``. Then each group, the sinks under one leaf driver, is set for the latest group by the size of its leaf driver (``clkbuf_16`` or ``clkbuf_8``, or ``sdlclkp_4`` or ``sdlclkp_2`` for a gate, which starts at ``sdlclkp_4``) and at most three balancing buffers in front of it (``clkbuf_2`` or ``clkbuf_8``). Taps and leaf drivers drive the long nets and keep strong cells, because the delay of a weak cell on such a net rests on a wire length that placement does not know; the balancing buffers stand beside the input that they feed, on nets of a few um. A balancing buffer also sharpens the leaf driver's input edge, so its gain differs from its own delay (0.31 to 0.35 ns at ss). The balancing measures the gain of every setting that it tries and interpolates between them.

The skew budget is the port-register window of 0.38 ns at every corner. At most 0.15 ns of it goes to the spread of the group means at ss and at ff, and the rest to the skew inside the local trees. The tree misses that budget at ss (0.158 ns on placement and 0.334 ns on the global routes in run ``tap_centre``, 0.167 ns on the global routes in ``reroute_passes``; 0.078, 0.134 and 0.076 ns at ff), so the trunk builder stops only above 0.45 ns, where the spread alone would break the sign-off window of 0.5 ns. The clock tree stage builds and balances the tree. The global-route stage sets the taps on the routes, balances the groups in up to six passes, sets the taps again and balances the groups in up to six more, with taps, leaf drivers and the buffers in front of them only, and checks the same limit. The balancing works on the global routes' estimate, which errs by region: on the extracted routes of release run ``rel6`` the group means spread 0.490 ns at ss and 0.153 ns at ff, the groups of the east half arriving earlier than the estimate put them by more than those of the west half. The port registers are held to their window on the extracted routes by the project's own check.

No cell that the kit update bans is used in either clock network: the delay cells (``dlygate*``, ``dlymetal*``, ``clkdlybuf*``), the ``mux4`` family, ``clkbuf_1``, ``clkinv_1``, ``lpflow_clkbufkapwr_1`` and ``lpflow_clkinvkapwr_1``. They are dont-use while the tree builder runs, the flow's own list keeps every ``lpflow`` cell out, and the trunk builder stops if it finds one in either network after the tree, after the balancing and at the end of the clock tree stage.

Slews
^^^^^

A register's clock pin must see at most 150 ps at tt. The tree builder stops splitting a region once it holds 15 sinks, so in a sparse group its last net can run several hundred microns, and it can leave a register on a branch net. Such nets reached 340 ps at tt on 15 pins, 460 um from their driver and one register 780 um from it (run ``table_group``). After the local trees are built, every tree net with a register more than 150 um from its driver therefore has its registers split into regions no wider than 120 um (half-perimeter), each fed by a ``clkbuf_8`` at its centre, before the groups are balanced. The trunk nets may reach 0.6 ns at ss (0.4 ns at tt), within Liberty's 1.5 ns.

Routing rule
^^^^^^^^^^^^

The band nets, driven by the side drivers, the branch points and the single stages, down to the taps, are routed on met3 and met4 with a non-default rule of double width and double spacing. The tap nets, which carry the balancing buffers, and the local trees keep the default rule. Repair on a net with a non-default rule stops the flow (ODB-0445, GRT-0183), so every trunk net is dont-touch, and the balancing on the routes changes only the taps, the buffers in front of them and the cells on the tap nets, which it releases for that.

Port registers and ctl_clk
^^^^^^^^^^^^^^^^^^^^^^^^^^

The input registers at the north pins and the output byte registers at the south pins must see their clock within 0.38 ns of the mean of all ``core_clk`` registers at every corner. They lie in the local trees of every cluster, so the group means are balanced across the whole strip, not only among the port registers.

``ctl_clk`` has a tree of its own at the west end. Its pin drives a ``clkbuf_16`` root beside the pin, and the root drives a ``clkbuf_16`` tap at the centre of the 276 control sinks (125 flops and the register file's two gates, with 151 flops). The tap drives one leaf driver and the two gates, each behind its feed buffer, and the window for the control port registers is 0.5 ns.

Throughput and latency
----------------------

A 640-pixel line takes 640 pixel cycles and 80 drain cycles, 720 in all. 640 x 480 at 180 Hz needs 480 x 720 x 180 = 62.2 M cycles per second, 79% of 79 MHz, which leaves 23% of a frame time for the frame's last drains and the source's vertical blanking.

Line ``d`` is drained in the gap after source line ``d + 2``. Its last word leaves ``2 x 720 + 640 + 80`` cycles plus the pipeline depth (about 25 cycles) after its first pixel, about 2,185 cycles, against the sequencer's limit of four line times plus 32 cycles (2,912).

The testbench's sustained workload prints ``FIGURE line_cycles N``, the longest span in cycles between the first accepted pixels of consecutive lines of a frame with the source always valid and the sink always ready, and ``FIGURE line_latency_cycles N``, the longest span from a source line's first accepted pixel to the transfer of the last word of the output line with the same number.

Memories
--------

===========================  =====================================  =====================  ========================  ======================
Instance                     Macro                                  Use                    Port 0 (read/write)       Port 1 (read)
===========================  =====================================  =====================  ========================  ======================
``u_bank`` (8, one a slice)  ``sky130_sram_2kbyte_1rw1r_32x512_8``  Scatter bank           merged or cleared word    read of each operation
``u_code_table``             ``sky130_sram_1kbyte_1rw1r_32x256_8``  Code table             register accesses         pixel lookup
``u_vector_store``           ``sky130_sram_1kbyte_1rw1r_32x256_8``  Three block rows       incoming vectors          interpolation reads
===========================  =====================================  =====================  ========================  ======================

Word use is 480 of 512 in a bank, 240 of 256 in the vector store, and 32 of 32 bits in the code table. The macros' Liberty is typical only, so every figure on an SRAM path is an estimate, and timing derates the macros by 10%.

Size
----

The first estimate counted generic gates and came to about 34,000 cells with eight lanes. Synthesis with the flow's mapping (an area script that maps for delay, no adder cells) counted 51,049 cells at ``LANES`` 8 and 46,285 at ``LANES`` 6, which the block uses. The planned size is therefore about 46,000 cells. The function is neither cut nor padded to reach the first estimate.

========================================================  ==============  ===============================
Part                                                      First estimate  Synthesized at ``LANES`` 6
========================================================  ==============  ===============================
Lanes and banks, with the previous-line shift registers   26,000          36,985
Input stage, coder, vector unit, distribution, drain       6,000           6,794
Register port and crossings                                2,000           1,786
Top level and cells not assigned to a unit                                 40
Total                                                     34,000          46,285
========================================================  ==============  ===============================

By unit, from the synthesis report (macros counted as one cell each):

===========================================  =========  ===========================================================
Unit                                         Cells      Note
===========================================  =========  ===========================================================
Scatter banks 0 to 7 (``sfp_bank``)          20,149     2,493 to 2,526 each, with the shift register and SRAM
Projection lanes 2 to 7 (``sfp_lane``)       16,836     2,802 each, 2,826 for lane 7
Bypass lanes 0 and 1 (``sfp_lane``)          680        332 and 348
Vector unit (``sfp_vector``)                 3,362      with the vector store
Register port (``sfp_regs``)                 1,786      with the synchronizers
Distribution (``sfp_distribute``)            1,091
Input stage (``sfp_input``)                  1,061
Drain control (``sfp_drain``)                795
Coder (``sfp_coder``)                        485        with the code table
===========================================  =========  ===========================================================

The count lies above the first estimate in the lanes and banks, by 42%. The other parts are within 15% of it.

Floorplan
---------

The block is a strip of aspect 4.5:1 between the motion estimator (north) and the sequencer (south). Its area gives a starting utilization of 45%, counted as sign-off counts it (standard cells, taps and macros over the core) at the first placement with scan. The macros cover 2.66 mm2 (eight banks of 683.1 x 416.5 um and two tables of 479.8 x 397.5 um).

The eight banks stand in one row across the strip, rotated by 90 degrees (416.5 um wide, 683.1 um tall), with a band above and below. The row stands 3.4 um (five met3 pitches) below the core's centre, so that the bank tops lie 1.29 um into a 6.9 um global-routing cell: with the tops 4.69 um into a cell, as centred, the cell across the top edge had almost no vertical room, and the nets into the top pins were routed round the bank (record ``bank_phase``). The global-route stage checks that phase and stops outside 0.5 to 1.5 um. They are mirrored in pairs so that the read ports of banks 0 and 1, 2 and 3, 4 and 5, 6 and 7 face a shared read channel that holds the lane, bank pipeline and drain logic of both slices. The write ports face write channels. The centre zone between banks 3 and 4 holds the code table and the vector store near the north pins, 40 um apart; the gap between their keep-outs is a hard placement blockage without rows, since flops placed there pulled a clock buffer into it and delayed the tables' clock group (record ``clean_r1``). Below them stand the input stage, coder, vector unit, drain control and distribution root. The register port and the control clock domain sit at the west end. The north band carries the distribution east and west, and the south band the output bytes to their pins below each read channel.

Signals use met1 to met4, and met5 carries power only. A rotated bank's supply ring has its met4 bars along its long edges, which run east-west after rotation, so the grid lays a met5 strap exactly over each bar. The banks share their bar heights, so four full-length straps serve all eight.

Supply grid
~~~~~~~~~~~

The grid has met1 rails (0.48 um), met4 straps (1.6 um, in pairs at a pitch of 120 um) and met5 straps in pairs of ``VSS`` and ``VDD`` 1.8 um apart, at a pitch of 84.83 um between the bank bars. The met5 straps are the block's supply pins and run from the west edge of the die to the east edge. sky130 has no layer above met5, so the chip cannot cross the block with a grid of its own: it feeds each strap at its two ends, and the 3% static drop per rail is counted from those ends. Sign-off's IR check is fed there (``signoff/rubicon_sfp.feeds.toml``, written by ``make strap-feeds`` and compared with the final database by ``make check-strap-feeds``).

Fed at its ends, a strap is a resistor loaded along its length, and its drop falls with its width. Only the lateral part of the drop does so. About 1.5 mV lies below met5 (vias, met4, rails and rings), which is the drop with the straps fed along their whole length, and the met1 rails of the bands carry about 30% of the lateral current beside met5 at 1.6 um. The ECO's drop of release 1.1, with 1.6 um straps of 103 ohm end to end, was 54.0 mV at bank 4, so its lateral part is 52.5 mV. At k times that width the drop is about

  1.5 + 52.5 x 1.44 / (k + 0.44) mV

which gives 1.81% at k = 2, 1.30% at k = 3 and 1.03% at k = 4. The aim is 1.5% at both levels, half the limit, because power and drop are estimates on the SRAMs' typical-only views. Three times the width leaves 0.2 points against that aim, so the straps are four times as wide, 6.4 um (25.8 ohm end to end). Each strap widens away from the other strap of its pair and keeps the 1.8 um gap, so the four straps over the bank ring bars keep their vias on the bars, and the regular pairs keep the inner edges that they had. The 33 straps cover 16% of met5, which carries no signal.

Two short ``VDD`` pieces over the table macros (y = 1,259.7 um) do not reach the edges. Each is joined through a full-height met4 strap (x = 2,353.5 and 3,433.5 um) to the fed straps, which ``make check-strap-feeds`` checks.

The chip joins each strap end through a via4 array on a met4 ring of its own beside the die edge (see the integration notes). A via4 is rated 2.49 mA and met5 10.17 mA per um in the kit's technology LEF, so a 6.4 um strap carries 65 mA and a via4 array three cuts across the ring and four across the strap 29.9 mA. ``make check-strap-currents`` holds the current of every strap end from sign-off's IR run against both.

The synchronized core reset and ``scan_en`` reach about 6,300 and 12,900 flip-flops. Each gets a tree of ``buf_8`` of its own after global placement: the sinks are split at the median of their wider spread into groups of at most 24, level by level, with each buffer at the centre of its group. A branch can therefore run past the sinks that it serves and come back: the reset runs from its driver at the west end to a branch buffer at x = 4,555 um and back to the enable of the vector window's clock gate at x = 2,868 um, and that one path sets the setup margin at ss with met1 to met4 capacitance raised by 10% (-0.032 ns on the frozen database of run ``clean_r2``; the next endpoint has +0.63 ns). Buffers pulled to the point of their sinks' box nearest their feed removed every detour, but gathered the upper levels of both trees on their drivers' rows, one reset branch buffer at its driver inside the register port; in that run a clock net of the register port detoured by 2.5 mm in the global route and the flow stopped (record ``clean_r3``), so the trees keep their centred buffers.

The pin order and the measured outline are given in the integration notes. Timing at placement, with scan flip-flops, clock gates, 5% OCV and the uncertainty in, must come within 5% of the period before RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands in commit 2f293bc of the repository, with one later change for two review findings (S5 and S6 in the design review). The outline is fixed with it, as a pair of numbers in the floorplan script, so that no later netlist can move it.

At freeze the floorplan sized the core for 45% from the synthesized cells, counted at the size of their scan twins, and from the taps and macros. That gave a core of 7.28 mm2, 45.60% at the first placement with scan as sign-off counts it (standard cells, taps and macros over the core), and a die of 7.43 mm2 with the margins. The strip that the chip reserves is the die, so the die takes the 4.5:1 aspect at that area, about 5,783 x 1,285 um. The core is laid inside it on the site grid (0.46 um) and the row grid (2.72 um), 22 sites and 4 rows in from each edge, and the die follows from the core.

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Die                         5,783.12 x 1,286.56 um (7.440 mm2, 4.495:1)
Core                        5,762.88 x 1,264.80 um (12,528 sites, 465 rows)
Macros                      2,657,733 um2
Utilization                 45.57% at the first placement with scan
==========================  ===================================================

A first pass had a die of 5,741.26 x 1,294.72 um (4.43:1), because the core rather than the die was given the aspect. From now on an RTL change needs a reason from a report, a review or a failing test.

Timing budget
~~~~~~~~~~~~~

==================================================  ===========================================  ====================================
Path                                                Available at ss, 1.60 V, 100 C               Plan
==================================================  ===========================================  ====================================
Pixel and vector pins to first register             12.66 - 5.1 - 0.38 = 7.18 ns                 register at the pins
Register to ``sfo_*`` pin                           12.66 - 5.7 - 0.38 = 6.58 ns                 output register beside its pin
``sfo_ready`` to the 65 output register enables     7.18 ns for about 2.2 mm                     buffered along the south band
SRAM read data to capture register                  half a period less the SRAM delay, derate,   capture only, beside the read port
                                                    uncertainty and setup, about 5 ns
Distribution hop                                    one period for at most 1.4 mm                two equal hops centre to slice
Merge and forwarding loop                           one period                                   local to the read channel
Register port                                       50 - 25 - 0.38 = 24.62 ns
==================================================  ===========================================  ====================================

Kit update
~~~~~~~~~~

The layout is finished against an updated kit. A yield review bans the delay cells, the four-input multiplexers and the drive-1 clock buffer and inverter, and the wire capacitance of met1 to met4 rises by 10%. ``make kit-update`` writes the updated Liberty and extraction rules under ``build/kit``, and prints the cells that each pattern bans:

===============================  ===================================================================================
Pattern                          Banned cells (``sky130_fd_sc_hd__`` left out)
===============================  ===================================================================================
``dlygate*``                     dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1
``dlymetal*``                    dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1
``clkdlybuf*``                   clkdlybuf4s15_1, clkdlybuf4s15_2, clkdlybuf4s18_1, clkdlybuf4s18_2,
                                 clkdlybuf4s25_1, clkdlybuf4s25_2, clkdlybuf4s50_1, clkdlybuf4s50_2
``mux4_*``                       mux4_1, mux4_2, mux4_4
``clkbuf_1``                     clkbuf_1
``clkinv_1``                     clkinv_1
===============================  ===================================================================================

The banned cells stay in the updated Liberty, marked ``dont_use``, because the ECO must time the frozen database that still holds them and sign-off reads the synthesised netlist, which holds clkbuf_1 and clkinv_1, through the same files. No banned instance may remain in the final database, which ``make check-banned`` checks.

The update is taken by an ECO on the frozen routed database. Macros, pins and the power grid must not change, at least 90% of the frozen standard cells must keep their location, and the hold buffers must stay under 8% of the standard-cell area. Every timing target above must hold with the new capacitance.

Verification
------------

The bank pipeline was model-checked before its RTL was written (see the model checking section). The testbench is self-checking against the reference model. Its runs, and the review findings that each covers, are listed in the design review table.
