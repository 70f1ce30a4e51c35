Run core_repairs: the bench before and after the core repairs
=============================================================

Five faults of the core were mended in the RTL at db1d263: an early frame start that waited at the pins while the frame waited between lines, a ``TABLE_DATA`` write lost at a core reset, frames paired with the next frame's vectors after a core reset in the blanking, and a commit taken by the wrong frame on either side of the frame opening. The commit message of db1d263 gives the cause and the mend of each. The bench gained one phase for each in the run of its theme, and the same bench was built with Verilator against the RTL before (0036079) and after the mends.

Before, on 0036079, four runs failed (first lines of each):

.. code-block:: text

   core_reset:    ERROR 704583.82 ns: core_reset: entry 136 reads 59534c88, but the write of 59534c77 was acknowledged
                  during the reset (core reset 119.0 ns after reg_req)
   frame_edges:   ERROR 1200310.07 ns: frame_edges: frame 13 took the commit acknowledged 2.24 ctl_clk cycles after
                  its first pixel was accepted
   resets:        ERROR 1154776.07 ns: output word 7fffff43ff7fa633 with no frame to send, after a frame start was
                  dropped at a core reset
   commit_resets: ERROR 2126511.56 ns: commit_resets: late line: frame 24 did not take the commit acknowledged
                  18.19 ctl_clk cycles before its first pixel was accepted

Each run stops after 20 errors, so the later phases of a failing run were shown failing on 0036079 one at a time in scratch copies of the bench. The frame start between lines was never taken (``frame 14 not running 2881 cycles after its frame start reached the pins (pix_ready 0, vec_ready 0)``), the core reset in the blanking paired frame 2's pixels with frame 3's vectors at full vector rate and, at the timed pace, took the frame start 5,152 cycles after it could be, and the commits after frame starts taken inside a line, after a long line and after a short last line were taken 2.59, 2.05 and 2.67 ``ctl_clk`` cycles after the frame's first pixel.

After, on db1d263, all twelve runs pass, with 1,537,669 cycles against 1,240,520 and 29.8 s of CPU beside layout runs (testbench page, Results). ``signoff run --only lock,design,bench,coverage,mutants`` on the same sources (26 of 30 mutants caught over all modules, 19 of 20 in control logic):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     4 of 4 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 570 s
           note: survivor 91 (control): rtl/sfp_vector.sv:448: u_vector.partial_valid is never reset

One check of the new phases was changed after a first run on the mended RTL. The commit after a discarded line had required the frame start to be accepted within 42 cycles of its offer. The interface description now lets that frame open only after the 80-cycle gap that the discarded line's last pixel starts at the pins, as every other line's does, so the check counts the 42 cycles from the end of that gap. It still fails on 0036079, where the frame took the old set.

A further phase of ``resets`` applies a core reset while the pixel input is one frame ahead: a frame start taken at the end of a line's gap ends a 16-line frame, its vectors are held back, and the reset comes while its frame waits for row 0. It passes on the mended RTL (148,137 cycles for ``resets``, 1,578,544 for all twelve runs). On 0036079 ``resets`` already fails in the phase before it. With the input stage changed in a scratch copy to ignore a lead of the pixel input (``first_frame`` taken from the vector count alone), the old bench passed all twelve runs and the new one failed ``resets``:

.. code-block:: text

   ERROR 1593221.61 ns: STATUS 100, expected bits 10 set and 0f clear
   ERROR 1600965.11 ns: frame 15: source line 0 was issued before vector row 0 arrived
