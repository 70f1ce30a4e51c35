Rubicon-SFP interface
=====================

Rubicon-SFP sits between the motion estimator on its north edge and the subfield sequencer on its south edge. It takes one source pixel per ``core_clk`` cycle with a motion vector field one block row ahead, and sends each finished output line as 80 words of 64 bits. Software reaches it through a request/acknowledge register port on ``ctl_clk`` at the west edge. This page gives everything that can be seen at the ports. The function behind it (formats, projection, collisions and hole fill) is defined in the specification.

Ports
-----

Inputs are sampled and outputs change at the rising edge of the clock named in the table. Budgets count from the mean clock arrival at the block's registers.

============================  =====  =====  =========  ==============================================
Port                          Dir    Width  Clock      Function
============================  =====  =====  =========  ==============================================
``core_clk``                  in     1                 Core clock, 79 MHz (12.66 ns)
``core_rst_n``                in     1      async      Core reset, asserted low
``pix_valid``                 in     1      core       Source pixel valid
``pix_ready``                 out    1      core       Source pixel accepted when both are high
``pix_gray``                  in     8      core       Gray level
``pix_line_start``            in     1      core       First pixel of a line
``pix_frame_start``           in     1      core       First pixel of a frame (``pix_line_start`` must be high too)
``vec_valid``                 in     1      core       Vector valid
``vec_ready``                 out    1      core       Vector accepted when both are high
``vec_data``                  in     16     core       Block vector
``vec_frame_start``           in     1      core       First vector of a frame
``sfo_valid``                 out    1      core       Output word valid
``sfo_ready``                 in     1      core       Output word taken when both are high
``sfo_data``                  out    64     core       Eight pixels by eight subfields
``sfo_frame_start``           out    1      core       First word of a frame
``ctl_clk``                   in     1                 Control clock, 20 MHz, asynchronous to ``core_clk``
``ctl_rst_n``                 in     1      async      Control reset, asserted low
``reg_req``                   in     1      ctl        Register request
``reg_write``                 in     1      ctl        Write (1) or read (0)
``reg_addr``                  in     8      ctl        Register address
``reg_wdata``                 in     32     ctl        Write data
``reg_ack``                   out    1      ctl        Acknowledge
``reg_rdata``                 out    32     ctl        Read data, valid while ``reg_ack`` is high after a read
``test_mode``                 in     1                 0 in functional mode, 1 in scan modes
``scan_en``                   in     1                 Scan shift enable, 0 in functional mode
``scan_in``                   in     4                 Scan chain inputs
``scan_out``                  out    4                 Scan chain outputs
============================  =====  =====  =========  ==============================================

The supplies are ``VDD`` and ``VSS``.

Timing at the ports
-------------------

============================================  ===================  ==================
Ports                                         Input delay (max)    Output delay (max)
============================================  ===================  ==================
``pix_*``, ``vec_*``, ``sfo_*``               5.1 ns               5.7 ns
``reg_*``                                     25 ns                25 ns
``scan_*`` in shift mode                      25 ns                25 ns
============================================  ===================  ==================

Every input is registered at its pin, and every output comes from a register beside its pin, with the one exception of ``sfo_ready``, which enables the 65 output registers of the subfield output (see below). The minimum delays are 0 ns. Each port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF.

Pixel input
-----------

A pixel is transferred in every cycle in which ``pix_valid`` and ``pix_ready`` are both high. ``pix_ready`` does not depend on ``pix_valid`` in the same cycle. A source may lower ``pix_valid`` without a transfer, except that a pixel with ``pix_frame_start`` must be held until it is taken. Every line has 640 pixels, and a frame has the number of lines in the ``LINES`` register (480 by default).

A line starts with a pixel that has ``pix_line_start`` set. A frame starts with a pixel that has both ``pix_frame_start`` and ``pix_line_start`` set. Pixel ``x`` of a line is the ``x``-th pixel transferred after its line start (the line start itself is pixel 0).

After the last pixel of every line, ``pix_ready`` stays low for exactly 80 cycles while the block drains one output line. It also stays low when the vector row that the next line needs has not been received (see the vector input), unless the block holds the next frame's ``vec_frame_start`` while that row is short: the row can then no longer come, and until a frame start every pixel is accepted and discarded, line starts included (status bit 3), so that the frame start reaches the block and ends the frame as an early frame start. A line start that already waits in the block for that row, after a short line, is discarded in the same way. It stays low after the last line of a frame until the frame's remaining output lines have been drained. With the source always valid, the sink always ready and vectors one row ahead, consecutive lines of a frame start exactly 720 cycles apart. A short line ends when the next line start is taken, so that line start and the pixel after it can be accepted before the 80 cycles, or before the final drains when the short line is the frame's last.

Irregular input is handled as follows. Each case sets a status bit.

===========================================================  ==========================================================================
Case                                                         Outcome
===========================================================  ==========================================================================
``pix_line_start`` before pixel 640 of a line                The line is taken as ended (short line). The missing pixels are holes.
Pixels after pixel 639 and before the next line start        Discarded (long line).
``pix_frame_start`` before the last line of the frame        The frame is ended (early frame start). Its written lines are drained,
                                                             then the new frame begins with this pixel.
Pixels after the frame's last line, before a frame start     Discarded (late frame start).
===========================================================  ==========================================================================

A frame start inside a line before the last also ends that line as a short line (bits 0 and 2). Inside the last line it sets bit 2 alone, and the frame ends normally. Every pixel after the frame's last line, line starts included, sets bit 1 alone.

A pixel that is not a line start and comes after a line has ended is discarded. After ``core_rst_n`` is released, pixels are accepted and discarded until the frame start of the first frame after the reset (see the vector input).

Vector input
------------

A vector is transferred in every cycle in which ``vec_valid`` and ``vec_ready`` are both high. The block accepts at most one vector every other cycle. ``vec_ready`` does not depend on ``vec_valid`` in the same cycle. A source may lower ``vec_valid`` without a transfer.

``vec_data`` holds one 8x8 block's vector, in raster order of the blocks (80 vectors per block row, 60 rows for 480 lines).

============  ========  ==================================================================
Bits          Field     Meaning
============  ========  ==================================================================
15:9          ``vx``    Horizontal motion, signed, whole pixels per frame. Clipped to -63 .. 63
8:5           ``vy``    Vertical motion, signed, whole lines per frame. Clipped to -4 .. 4
4:0           ``conf``  Confidence, 0 to 31
============  ========  ==================================================================

``vec_frame_start`` must be high with the first vector (block row 0, column 0) of every frame and low with every other vector.

The vector field runs one block row ahead of the pixels. A frame with ``R`` block rows (``R`` is ``LINES`` / 8 rounded up) needs row ``r + 1`` complete at least 21 cycles before source line ``8r + 4`` is due. A later row delays the line to 21 cycles after its last vector. The block admits row 0 of a frame as soon as the previous frame has ended, row 1 once the frame has opened (see the registers), and row ``r + 1`` (for ``r`` of 1 or more) once source line ``8r - 4`` has started. From the frame's opening, at source line ``y``, it therefore admits the first ``min(R, floor((y + 4) / 8) + 2)`` rows of the frame. ``R`` is taken from the ``LINES`` of the frame, which is known only once the frame has opened, so only row 0 is admitted before. A line whose rows are not complete waits with ``pix_ready`` low until they are, or until the block holds the next frame's ``vec_frame_start`` (see the pixel input). When a commit that changes ``LINES`` can take effect in either of two frames, send the rows for the larger ``LINES``.

Vectors are aligned to frames by ``vec_frame_start``. After every frame ends (normally or by an early frame start), the block accepts and discards vectors until one with ``vec_frame_start``, which becomes row 0, column 0 of the next frame. A vector with ``vec_frame_start`` that arrives before the current frame has ended is held until the frame ends, at the pins with ``vec_ready`` low, or, when it is taken while a row of the current frame is admitted, in the block, which then takes no vector until the frame ends. Vectors beyond the frame's ``R`` rows are held in the same way and then discarded. Discarded vectors set a status bit. Once you have sent a vector with ``vec_frame_start``, send at least the rest of that frame's row 0 before the next one.

Frames after a core reset
-------------------------

The block counts the frames that each input starts, with ``pix_frame_start`` and with ``vec_frame_start``, and a core reset leaves the counts as they are. After a core reset the first frame that the block projects is the first frame that neither input had started before the reset. The frames that one input had started are dropped at both inputs: their pixels, frame start included, are accepted and discarded, and their vectors are discarded as in a seek. The frame that was running is lost too. So a frame start waits at the pins only for its own vectors, and the sources can keep running through a core reset, provided that each of them sends every frame, one vector frame for each pixel frame, in the same order. The counts are cleared only while ``core_rst_n`` and ``ctl_rst_n`` are both asserted, and after that the next frame start at each input begins the first frame.

The counts are four bits wide and the block reads their difference as signed, so it tells which input is ahead by up to seven frames. The pixel input can be ahead by up to two frames: an early frame start taken inside a line and, in the next cycle, the next frame's start both wait in the block. The vector input can be ahead by up to two frames while frames run (the next frame's ``vec_frame_start`` held in the block while the frame's own pixel frame start waits at the pins), and by up to three after a core reset, while row 0 of the first frame after the reset waits for the pixel input to drop the frames before it. Each further core reset that comes before the pixel input reaches that frame can add one to the vector input's lead, so the pairing holds only while the vector source runs at most seven frames ahead of the pixel source.

Subfield output
---------------

A word is transferred in every cycle in which ``sfo_valid`` and ``sfo_ready`` are both high. Bit ``8s + p`` of ``sfo_data`` is subfield ``s`` of pixel ``p`` of the eight-pixel group, pixel 0 being the leftmost, so byte ``s`` carries subfield ``s``.

A frame's output is its lines in order, each as 80 words, word ``w`` holding pixels ``8w`` to ``8w + 7``. ``sfo_frame_start`` is high with the first word of line 0 of every frame and low otherwise. A normal frame sends ``LINES`` lines. A frame that an early frame start ended after source line ``k`` (the last line with an accepted pixel) sends lines 0 to ``min(k + 2, LINES - 1)``. A frame during which ``core_rst_n`` was asserted sends nothing more, and the next frame starts with ``sfo_frame_start``. You must restart your line and word counters at ``sfo_frame_start``.

The output registers load when ``sfo_ready`` is high or ``sfo_valid`` is low, so a word is held exactly until it is taken and the first word appears whatever the state of ``sfo_ready``. ``sfo_valid`` can fall and rise again between words of a line. Output line ``d`` has been sent at the latest 2,912 cycles after the first pixel of source line ``d`` was accepted, if you keep ``sfo_ready`` high. While ``sfo_ready`` is not always high, no line rate is promised. The block holds ``pix_ready`` low as it needs and loses nothing.

Register port
-------------

The register port is a four-phase handshake on ``ctl_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
#. The block raises ``reg_ack`` when the access is done. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. You lower ``reg_req``, and may change the other inputs.
#. The block lowers ``reg_ack``. You may raise ``reg_req`` for the next access once ``reg_ack`` is low.

``reg_ack`` rises at least one cycle after ``reg_req``. An access to a register in the control domain completes in two or three ``ctl_clk`` cycles. An access that needs the core (``TABLE_DATA`` and ``STATUS``) crosses into the core domain and back and takes about eight ``ctl_clk`` cycles. An access that the core has not completed when ``core_rst_n`` is asserted is not acknowledged while the core is in reset, and completes once ``core_rst_n`` has been released. One that the core completed just before can still be acknowledged in the first three ``ctl_clk`` cycles after ``core_rst_n`` falls, because its acknowledge is already in the synchronizer. A ``TABLE_DATA`` write is in the table by the time it is acknowledged.

Registers
---------

Addresses that are not listed read as 0, and writes to them are ignored. Every access is acknowledged.

=======  ===============  ======  ===========  ================================================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  ================================================================
0x00     ``CONTROL``      RW      0            bit 0 ``ENABLE``
0x01     ``COMMIT``       RW      0            Write 1 to bit 0 to commit the settings. Read: bit 0 is 1 while a commit is pending
0x02     ``LINES``        RW      480          bits 8:0 lines per frame, used clipped to 8 .. 480
0x03     ``THRESHOLD``    RW      0            bits 4:0 confidence threshold
0x04     ``TABLE_INDEX``  RW      0            bits 7:0 code table index
0x05     ``TABLE_DATA``   RW      none         Code table entry at ``TABLE_INDEX``. Every access increments ``TABLE_INDEX`` by 1 (wrapping)
0x06     ``STATUS``       RW1C    0            Event bits in the core domain. Write 1 to clear a bit
0x07     ``IDENT``        R       0x5346_5001  Block identifier
0x10+s   ``OFFSET0`` ..   RW      0            bits 6:0 signed offset of subfield ``s`` in 1/64 frame, used clipped to -32 .. 32
         ``OFFSET7``
=======  ===============  ======  ===========  ================================================================

``CONTROL``, ``LINES``, ``THRESHOLD`` and ``OFFSET0`` to ``OFFSET7`` are settings. A write changes only the control domain's copy. A write of 1 to ``COMMIT`` bit 0 marks the settings for transfer. The core copies them at the next frame start and then clears the pending bit. A frame whose first pixel waits at the pins opens once the previous frame has ended, the banks have been cleared after a core reset, the 80 cycles after a line's last pixel have passed and row 0 of the frame's vectors is stored. The block then loads the vectors for line 0 and accepts that pixel at most 40 ``core_clk`` cycles after the opening, so that line 0 starts without a bubble, and the frame takes the commit that is pending at the opening. A frame start that is accepted while ``pix_ready`` is high waits in the block with the pixel after it, and ``pix_ready`` stays low until line 0 can start. Such a frame takes the commit that is pending when its frame start is accepted. A commit that is acknowledged at least 10 ``ctl_clk`` cycles before a frame's first pixel is accepted takes effect in that frame. One acknowledged after the first pixel is accepted takes effect in a later frame. While a commit is pending, a write to a setting or to ``COMMIT`` is acknowledged only after the commit has completed. The core keeps its working copies through a control reset.

A core reset alone clears the working copies, and the core then takes the last committed set again without waiting for video. The control domain sees the working copies cleared and marks a commit pending, and the core loads the committed set as soon as it sees that request. ``COMMIT`` reads 1 from at most 4 ``ctl_clk`` cycles after ``core_rst_n`` falls until at most 10 ``ctl_clk`` cycles after it is released, and writes to settings and to ``COMMIT`` wait until then, as for any pending commit. No frame can open that early, so the first frame after the reset runs with the settings that were committed before it. Only a commit that reaches the core while its working copies are still cleared is loaded at once. A commit held behind the reload, and every later one, waits for a frame start. After a control reset, and until the first commit that follows it, there is nothing to take again, and a core reset leaves the working copies at their reset values.

``STATUS`` bits (each set by its event, cleared by writing 1 or by ``core_rst_n``):

===  =======================================================================
Bit  Event
===  =======================================================================
0    Early frame start
1    Late frame start (pixels discarded after the frame's last line)
2    Short line
3    Long line, or pixels discarded outside a line. Pixels discarded after a core reset, before the frame start of the
     first frame after it, set no bit
4    Vectors discarded while seeking ``vec_frame_start``
5    A line waited for its vector row after its drain gap, or line 0 after its frame opened
8    Read only: the working ``ENABLE``
===  =======================================================================

``ENABLE`` gates only the projection and the output. With the working ``ENABLE`` at 0, pixels and vectors are accepted and paced exactly as when it is 1, but nothing is written to the banks and nothing is sent. A frame with ``ENABLE`` at 0 sends nothing, so ``sfo_ready`` never holds it back, even while words of the frame before are still waiting. The code table has no reset, so you must load all 256 entries before the first enable.

Where requests meet
-------------------

The outcome is fixed wherever two requests can meet on one address or resource:

==============================================================  ==========================================================================
Requests                                                        Outcome
==============================================================  ==========================================================================
Code table write and a lookup of the same entry                 A pixel accepted after ``reg_ack`` rose for the write uses the new entry.
                                                                A pixel accepted before ``reg_req`` rose uses the old one, except that the
                                                                lookup is made when a pixel is issued: a line or frame start taken before
                                                                its line may start (after a short line, an early frame start or discarded
                                                                pixels) is issued only when the line starts. Such a pixel, and the pixel
                                                                after it, may use either entry. Between the two either can be used. No
                                                                pixel is ever stalled by a write.
Two pixels of one frame on the same destination entry           The higher weight stays. On equal weights the earlier pixel in source order
                                                                stays.
Two pixels on different entries of one bank word                Both are kept. Their order does not matter.
Drain of a line against late writes to it                       Every pixel of source lines up to ``d + 2`` reaches line ``d`` before it is
                                                                drained. No later pixel can write line ``d``.
Equal weights of different subfields                            Independent. Each subfield has its own bank.
Register access while the core is in reset                      Control-domain registers are served at once, except that writes to settings
                                                                and to ``COMMIT`` wait for the reload of the committed set, which ends at
                                                                most 10 ``ctl_clk`` cycles after ``core_rst_n`` is released. ``TABLE_DATA``
                                                                and ``STATUS`` wait until the core is out of reset.
Control reset during a core access                              The access may be done or not done in the core. No other core state changes.
Core reset during a core access                                 The access completes after the core reset. A write may be done twice, and a
                                                                ``STATUS`` read may return the value from before or after the reset.
Commit near a frame start                                       Within 10 ``ctl_clk`` cycles before the frame's first pixel is accepted, the
                                                                commit takes effect in that frame or in the next one.
Control reset with a commit pending                             The committed set has no reset. A frame that opens before the core sees the
                                                                request fall (up to 4 ``core_clk`` cycles after ``ctl_rst_n`` falls) takes
                                                                the whole set. A later frame keeps the working copies. They are never a mix
                                                                of the two.
Core reset with settings committed                              The core loads the committed set again before its first frame, so that
                                                                frame runs with it, whether the reset came mid-frame, between frames or
                                                                with a commit pending. A ``COMMIT`` write made during the reload waits
                                                                for it and then takes effect at a frame start.
==============================================================  ==========================================================================

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.

=================  ==========================================  ================================================================================
Reset              Minimum length                              Effect
=================  ==========================================  ================================================================================
``core_rst_n``     4 ``ctl_clk`` cycles (200 ns)               Clears the core, its working settings (the committed set is loaded again at most
                                                               10 ``ctl_clk`` cycles after release) and status. ``pix_ready``, ``vec_ready``
                                                               and ``sfo_valid`` go low at once. After release every bank is cleared (480
                                                               cycles), and pixels and vectors are discarded until the first frame that
                                                               neither input had started before the reset (see Frames after a core
                                                               reset). The code table keeps its contents. The control domain
                                                               keeps running.
``ctl_rst_n``      2 ``ctl_clk`` cycles (100 ns)               Clears the register file to its reset values. ``reg_ack`` goes low at once.
                                                               The core keeps running with its working settings. Asserted together with
                                                               ``core_rst_n``, it also clears the frame counts.
=================  ==========================================  ================================================================================

The core's minimum covers the synchronizer of its acknowledge into the control domain, so that an interrupted core access starts again cleanly. The control reset's minimum covers eight ``core_clk`` cycles, so the core sees the request fall.

Integration
-----------

Pin order on each edge, the scan chains and the hand-off views are given in the integration guide.
