Unit interfaces
===============

Every unit runs on ``core_clk`` with the synchronized core reset (``reset_n``, asynchronous assertion), except the control side of ``sfp_regs``, and the frame counts of ``sfp_input``, which take ``alignment_reset_n`` from ``sfp_regs`` (asserted only while both resets are). Widths are in bits. A pulse is high for one cycle.

Hierarchy
---------

================================  ==================  ====================================================
Instance                          Module              Notes
================================  ==================  ====================================================
``u_regs``                        ``sfp_regs``        Both clock domains, the reset synchronizers of both
``u_input``                       ``sfp_input``
``u_coder``                       ``sfp_coder``       holds ``u_code_table`` (``sfp_sram_256x32``)
``u_vector``                      ``sfp_vector``      holds ``u_vector_store`` (``sfp_sram_256x32``)
``u_drain``                       ``sfp_drain``       root of the operation stream
``u_distribute``                  ``sfp_distribute``
``g_slice[s].u_lane``             ``sfp_lane``        ``PROJECT`` = 0 for s < 8 - ``LANES``
``g_slice[s].u_bank``             ``sfp_bank``        holds ``u_sram`` (``sfp_sram_512x32``)
================================  ==================  ====================================================

Each SRAM wrapper holds the macro as ``u_macro``. ``sfp_clock_gate`` (``clock``, ``enable``, ``scan_enable``, ``gated_clock``) holds a ``sky130_fd_sc_hd__sdlclkp``. ``sfp_sync`` (``clock``, ``reset_n``, ``data_in``, ``data_out``) is a two-stage synchronizer with asynchronous reset to 0.

Working settings
----------------

``sfp_regs`` holds the core's working settings, loaded from the committed set on ``frame_open`` while a commit is pending. When ``frame_decide`` comes before ``frame_open``, the frame takes the commit only if it was pending at ``frame_decide``.

===================  =====  ==================================
Signal               Width  Meaning
===================  =====  ==================================
``work_enable``      1      ENABLE
``work_lines``       9      LINES, clipped to 8 .. 480
``work_threshold``   5      THRESHOLD
``work_offset``      8x7    OFFSET0 .. OFFSET7, each clipped to -32 .. 32
===================  =====  ==================================

Issue (``sfp_input`` to ``sfp_coder`` and ``sfp_vector``)
---------------------------------------------------------

``issue_valid`` (1), ``issue_x`` (10), ``issue_y`` (9), ``issue_gray`` (8). One pixel at a time, in source order. ``issue_x`` counts 0, 1, 2 .. within a line, with pauses allowed.

The coder and the vector unit deliver the pixel's results at the root exactly ``ISSUE_TO_ROOT`` = 3 cycles after ``issue_valid``: ``root_pixel_valid``, ``root_x``, ``root_y`` (delayed copies, from the coder), ``root_code`` (8), ``root_weight`` (24, weight of subfield ``s`` at bits ``3s+2 : 3s``, already raised to at least 1), ``root_vx`` (16, signed, 1/256 pixel), ``root_vy`` (12, signed, 1/256 line).

Line and frame control
----------------------

=========================  =========  ===================================================================
Signal                     From       Meaning
=========================  =========  ===================================================================
``frame_open``             input      Pulse: a frame begins (settings load in the same cycle)
``frame_decide``           input      Pulse: the frame's commit is chosen. With ``frame_open`` for a frame start
                                      waiting at the pins, else when a frame start is taken into the buffer
``frame_end``              input      Pulse: the frame has ended and every output line has been issued
``current_line``           input      9, the source line being issued or about to be issued
``line_advance``           input      Pulse: ``current_line`` has just changed (the gap begins)
``line_issued``            input      Pulse: the last pixel of source line ``line_issued_number`` (9) was issued
``frame_closed``           input      Pulse: no more pixels in this frame. ``frame_last_line`` (9) is the last
                                      source line with a pixel. Lines up to ``min(frame_last_line + 2,
                                      work_lines - 1)`` may be drained
``drained_lines``          drain      10, lines of the current frame whose drain operations are all issued
``sweep_done``             drain      Level: the 480 sweep operations after reset have been issued
``rows_complete``          vector     7, rows of the current frame stored in full
``window_ready``           vector     Level: the four vectors for pixel 0 of ``current_line`` are in place
``vector_start_taken``     vector     Pulse: a vector with ``vec_frame_start`` is transferred at the pins
``vector_skip``            input      Level: the frame start held by the vector unit belongs to a frame that is
                                      dropped after a core reset, so the seek goes on
=========================  =========  ===================================================================

``sfp_input`` issues the first pixel of line ``n + 1`` only when ``drained_lines`` is at least ``n - 2``, the line's lower vector row is complete and ``window_ready`` is high.

Root operation (``sfp_drain`` to ``sfp_distribute``)
----------------------------------------------------

``sfp_drain`` takes the pixel at the root if there is one, else issues a drain or sweep operation when one is due and allowed. With ``work_enable`` at 0, pixel operations are not passed on and drain operations become sweeps.

=====================  ======  =========================================================================
Signal                 Width   Meaning
=====================  ======  =========================================================================
``op_valid``           1
``op_kind``            2       0 pixel, 1 drain, 2 sweep
``op_x``, ``op_y``     10, 9   Pixel source position
``op_code``            8
``op_weight``          24
``op_vx``, ``op_vy``   16, 12
``op_line``            9       Drain: destination line. Sweep: slot 0 .. 5
``op_word``            7       Drain and sweep: word 0 .. 79
``op_first_line``      1       Drain of line 0 of a frame (the line above is taken as 0)
``op_frame_start``     1       Drain of word 0 of line 0 (becomes ``sfo_frame_start``)
=====================  ======  =========================================================================

``sfp_drain`` counts drain operations from issue until their word is transferred at the output (``sfo_valid`` and ``sfo_ready``), and issues one only while the count is below ``OUTPUT_CAPACITY`` = 17 (a 16-entry byte buffer and the output register).

Slice (``sfp_distribute`` to ``sfp_lane`` and ``sfp_bank``)
-----------------------------------------------------------

``sfp_distribute`` delivers the operation to every slice exactly ``ROOT_TO_SLICE`` = 2 cycles after the root, with slice ``s`` given only its own ``entry_bit`` (``op_code[s]``) and ``entry_weight`` (``op_weight[3s+2:3s]``), and its working offset and ``work_lines``. The lane's output to the bank is the operation with ``word_address`` (9), ``entry_index`` (3) and the entry, or no operation when the destination is dropped.

The bank's output side is ``out_valid``, ``out_byte`` (8) and ``out_frame_start``, loaded when ``sfo_ready`` is high or ``out_valid`` is low. All eight banks hold the same valid and frame-start state. The top drives ``sfo_valid`` and ``sfo_frame_start`` from slice 4, the nearest to the south centre, and ``sfo_data[8s+7:8s]`` from slice ``s``.

Register access in the core
---------------------------

``sfp_regs`` drives the code table's port 0 through ``sfp_coder``: ``table_request`` (pulse), ``table_write``, ``table_address`` (8), ``table_write_data`` (32), and takes ``table_read_data`` (32) with ``table_read_valid`` (pulse) two cycles after a read request. Status events arrive as pulses: ``event_early_frame``, ``event_late_frame``, ``event_short_line``, ``event_long_line`` and ``event_vector_wait`` from ``sfp_input``, ``event_vector_discard`` from ``sfp_vector``.
