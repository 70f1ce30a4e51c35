Model checking of the scatter bank
==================================

Each scatter bank is a read-modify-write pipeline on a 1rw1r SRAM of 512 words of 32 bits. At most one operation reaches the bank per cycle, in the same order in every bank, and no operation is stalled once issued. Port 1 registers the read address of an operation at edge ``t``, the capture register takes the read data at ``t + 1``, the merge registers its result in the merged-word register at ``t + 2``, and port 0 writes it at ``t + 3``. A build with a register beside the write port writes at ``t + 4``. The forwarding table holds the address, valid bit and merged word of the operations of the three cycles before the merging one (four with the write register), and the merge takes the youngest match, else the captured read data.

A pixel operation replaces its entry only with a strictly higher weight, so on equal weights the earlier operation stays, and a hole (weight 0) is always replaced. A drain operation writes 0 and sends its forwarded word to the output buffer. Drain operations use cycles without a pixel operation and are paced by credits, so that the buffer always has room for every drain in flight. Line ``d`` is kept in slot ``d mod 6``, and the input stage holds the source before line ``n + 1`` until every drain of line ``n - 3`` has been issued.

Two Murphi models check this pipeline with Rumur before its RTL is written. The cycle model follows every register edge by edge. The message model lets every step take any time, which checks that correctness does not depend on a particular latency.

Running the checks
------------------

You run ``make model``, which calls ``model/run.sh``. It needs Rumur (Debian package ``rumur``) and gcc. The script writes each configuration into ``build/model/`` with some constants replaced, generates the verifier with 4 threads, compiles it with ``gcc -O2 -mcx16`` and runs it. It prints one result line per configuration and exits with status 1 when a configuration fails, cannot be built or runs longer than 300 s. A mutated configuration passes only when its verifier finds one of the errors expected of it. The log of each configuration, with its counterexample trace, stays in ``build/model/NAME.log``.

A full run takes about 7.5 minutes on 4 threads, compilation included.

Cycle model
-----------

``model/bank_pipeline.m`` fires one rule per rising edge. The rule's parameters are the sink's ready and the source's choice for that cycle (no pixel, or a pixel operation with its line, word, entry, bit and weight). The drain control then issues a drain in every free cycle in which one is due and a credit is available.

==============  ==========================  ==============================================================
Stage           Register                    Contents
==============  ==========================  ==============================================================
0               port 1 read address         operation registered at ``t``, its read data and two flags
1               capture register            the same at ``t + 1``
2               merged-word register        address and merged or cleared word from ``t + 2``
3, 4 (and 5)    history registers           older merged words. With the write register, stage 3 is it
==============  ==========================  ==============================================================

At each edge the model registers the new read, applies the write of stage ``WRITE_STAGE - 1``, merges stage 1 with the table (stages 2 to ``TABLE_DEPTH + 1``), shifts the pipeline, moves the output buffer and the output register, and advances the input stage and the drain control. A read registered at the edge of a write to the same word gets undefined data, which the merge may not use.

Two abstractions keep the state space small. Only one SRAM word, the tracked word, carries data. Every other operation keeps its kind and stage but neither address nor data, because the merge and the forwarding select treat every address alike, so any error on another word also occurs on the tracked word. The tracked word is word 0 or word 1 of slot 0, one start state each, and slot 0 stands for every slot because the source passes through all of them. The entry index and the bit value are scalarsets, so Rumur folds states that differ only by a renaming of entries or bits.

The line ring is scaled by its reach ``R``. A pixel of source line ``n`` writes lines ``n - R`` to ``n + R``, line ``d`` may be drained once source line ``d + R`` has been issued, the first pixel of source line ``n + 1`` waits for every drain of line ``n - R - 1``, and line ``d`` uses slot ``d mod (2R + 2)``. The design is the case ``R = 2`` with six slots. The model uses ``R = 1`` with four slots. Every hazard of the ring involves only the line being drained, the lines still being written and the pair of lines that share a slot, and each of these already exists at ``R = 1``. A drain that spills into the next line's gap and a source held at the line start both occur in the scaled ring.

=================================  ====================  ==========================
Size                               Model                 Design
=================================  ====================  ==========================
Reach and slots                    1 and 4               2 and 6
Words per line                     2 (4 for the rate)    80
Free cycles after a line           2 (4 for the rate)    80
Pixel operations per source line   3 (2 with ``t + 4``)  640
Entries per word                   2                     8
Weights                            0 to 2                0 to 7
Output buffer                      4 entries             see the specification
=================================  ====================  ==========================

The checked properties are:

==========================  =========================================================================================
Property                    Check
==========================  =========================================================================================
Data                        Each drained word has the weights of the reference word, which is updated at issue
Order                       Where the weights are equal, the drained bit is the reference's, which keeps the earlier
                            operation
Fresh read                  An operation whose read missed an older write, or was registered with a write of the same
                            word, finds its word in the table
Quiet memory                With the pipeline empty, the SRAM word equals the reference word
Slot reuse                  No pixel writes line ``d + 2R + 2`` before every drain of line ``d`` is issued, and no pixel
                            writes a line whose drain has begun
Output                      The sink takes the drain tags in order, and no word arrives at a full buffer
No deadlock                 From every state the source can issue again (liveness), and Rumur finds no state in which
                            every rule leaves the state unchanged
Drain rate                  With the sink always ready, a due drain in a free cycle never waits for a credit (rate
                            configurations only)
==========================  =========================================================================================

The liveness property is checked as Rumur checks it. From every reachable state, some sequence of steps reaches a state in which the source can issue. Because the sink is free in every step, this stands for a sink that is ready often enough.

Message model
-------------

``model/bank_messages.m`` splits the bank into a controller, port 1, the merge unit, port 0 and the output buffer with its output register and sink. They exchange messages in first-in first-out channels, and each step fires at any time once its message is there.

=================  ==============  ==============  ==================================================================
Message            From            To              Carries
=================  ==============  ==============  ==================================================================
issue              controller      port 1          kind, word, entry and new entry, drain tag, reference word
read-return        port 1          merge unit      the issue with its read data and the stale and undefined flags
write              merge unit      port 0          word address and merged or cleared word
retire             port 0          controller      nothing, one per finished write
drain-data         merge unit      output buffer   drain tag
credit return      output buffer   controller      nothing, one per word that leaves for the output register
=================  ==============  ==============  ==================================================================

A write on port 0 takes two steps, and a read of the same word between them returns undefined data. The controller keeps at most ``WINDOW + 1`` operations between issue and retire, which stands for the fixed latency of the pipeline (``WINDOW`` is 3 for the write at ``t + 3`` and 4 for the write at ``t + 4``). The table keeps the last ``TABLE_DEPTH`` merged words. The rule ``unexpected message`` raises an error whenever a channel offers its receiver a message that the receiver's state does not allow, which is a retire with no operation in flight, a credit return with every credit held, or drain-data for a full buffer.

The model uses two words (word 0 carries data, word 1 stands for every other address), three operations in flight (``WINDOW`` 2, ``TABLE_DEPTH`` 2), two entries, weights 0 and 1, and a buffer of 3 entries. It checks the same data, order, fresh read, quiet memory and output properties as the cycle model, that the credits in the controller, the channels and the buffer always add up to the number of credits, and that the controller can always issue again. It has no lines, so a drain and a pixel operation can follow each other on a word at any distance.

Results
-------

These configurations hold. The figures come from one run of ``make model`` on 4 threads. Times include the liveness check and exclude compilation.

===================================  ==============  ================================================  ===========  ============  ======
Configuration                        Model           Constants                                         States       Rules fired   Time
===================================  ==============  ================================================  ===========  ============  ======
``messages``                         message         as in the file                                    4,320,276    17,005,486    57 s
``pipeline_write_t3``                cycle           as in the file                                    3,614,666    35,264,568    114 s
``pipeline_write_t4``                cycle           write at ``t + 4``, four table entries, 2 pixels  3,605,717    28,792,242    113 s
``pipeline_drain_rate``              cycle           sink always ready, 4 words per line               291,429      1,497,141     10 s
``pipeline_transfer_credit``         cycle           output register counted as room, 2 pixels         1,045,204    8,090,216     36 s
``pipeline_transfer_credit_rate``    cycle           the same, sink always ready, 4 words, buffer 3    291,429      1,497,141     10 s
===================================  ==============  ================================================  ===========  ============  ======

Each of these configurations is mutated so that it must fail, which shows that the checks can fail. Threads race, so the first error found and the state count vary from run to run. The table gives one run.

===================================  ==================================================  ===========================================  ========
Configuration                        Change                                              Error found                                  States
===================================  ==================================================  ===========================================  ========
``messages_no_forwarding``           ``FORWARD`` false                                   stale read data used                         194
``messages_short_table``             ``TABLE_DEPTH`` 1                                   stale read data used                         5,661
``messages_extra_credit``            one more credit than buffer entries                 unexpected message, drain-data for a full    785,323
                                                                                         output buffer
``pipeline_no_forwarding``           ``FORWARD`` false                                   stale read data used                         992
``pipeline_write_t4_three_entries``  write at ``t + 4`` with three table entries         read data of a same-edge write used          1,899
``pipeline_oldest_match``            oldest table match taken                            data, drained entry lacks the highest        169,274
                                                                                         weight
``pipeline_early_line``              source line starts one line earlier                 slot reused before every drain of its        202,170
                                                                                         previous line was issued
``pipeline_shallow_buffer``          sink always ready, 4 words per line, buffer 3       drain held for credit with the sink always   9,588
                                                                                         ready
===================================  ==================================================  ===========================================  ========

Counterexamples
---------------

The design configurations gave no counterexample. Every mutated configuration gave one, and each of them states a rule that the RTL and the testbench must keep. The traces below are shortened to the bank operations, with ``t`` the cycle of the first one and ``W`` the tracked word. Each is also written as a directed case in ``tests/cases/model_counterexamples.txt``.

Forwarding is required
~~~~~~~~~~~~~~~~~~~~~~

With ``FORWARD`` false the cycle model stopped at the first merge that took stale data.

.. code-block:: text

   t+0  pixel elsewhere
   t+2  pixel W entry 1 {1,1}
   t+3  pixel W entry 0 {1,1}      read at t+3, W written by t+2 at t+5
   t+4  merge of t+3 takes its read data: stale read data used

The message model found the same with two pixel operations on word 0 that were both read before either merged. The rule is that a younger operation takes the newest merged word of its address from the table, never its own read data while an older write is pending.

The table must cover the write latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the write at ``t + 4`` and three table entries, the read of an operation four cycles behind an older one on the same word is registered at the edge of that write.

.. code-block:: text

   t+1  pixel W entry 0 {0,1}      last pixel of source line 0, W written at t+5
   t+2  gap, t+3 gap, t+4 no pixel
   t+5  pixel W entry 1 {0,1}      from source line 1, read at the edge of the write
   t+6  merge finds no match in three entries: read data of a same-edge write used

In the message model, a table of one entry with two older operations in flight failed the same way. Operations A and B on word 0 and C on word 1 were issued and read, A was merged and written, and D on word 0 was read while B was not yet written. When D merged, the table held only C. The rule is that the table holds one merged word for every cycle from a read to its write, three for the write at ``t + 3`` and four for the write at ``t + 4``.

The youngest match wins
~~~~~~~~~~~~~~~~~~~~~~~

With the oldest match taken, one run failed through a drain and an earlier run through the quiet memory check.

.. code-block:: text

   t+0  pixel W entry 1 {1,1}
   t+1  pixel W entry 0 {1,1}      last pixel of the last source line that writes the line
   t+2  drain W                    matches t+1 and t+0, takes t+0's word
   t+3  drained entry 0 is a hole: data, drained entry lacks the highest weight

In the other run, a third pixel operation (``t+2``, entry 0 ``{0,1}``) took ``t+0``'s word and replaced the hole in entry 0, where the earlier ``{1,1}`` of ``t+1`` had to stay. The rule is that the merge and the drain both take the youngest matching entry. Note that in a full 640-pixel line a drain never comes within four cycles of a pixel operation on the same word. The scaled ring does bring them together, so the drain form is checked although the design rarely meets it.

The line start waits for the drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a source line may start one line earlier than the rule allows, the sink never ready is enough to reuse a slot. In the scaled ring, lines -1, 0 and word 0 of line 1 were drained in the gaps after source lines 0, 1 and 2. The buffer and the output register were then full and word 1 of line 1 waited. Source line 3 started with line 1 two lines behind, which the rule allows. Source line 4 then started with line 1 still undrained, and its first pixel wrote line 5 into slot 1, which line 1 still held. The rule is the one of the design. The first pixel of source line ``n + 1`` waits until every drain operation of line ``n - 3`` has been issued, with ``pix_ready`` low in the meantime.

The credit window sets the drain rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a buffer of 3 entries and the credit counted against the buffer alone, a sink that is always ready still cannot take one drain per cycle.

.. code-block:: text

   t+0..t+2  pixels, then the gap
   t+3, t+4, t+5  drains of words 0, 1 and 2
   t+6  buffer holds the word of t+3 (pushed at t+5, leaving at t+6) and two drains
        are in flight, 1 + 2 + 1 > 3, so word 3 waits

The drain then runs at three words in four cycles, which would leave about 20 words of each line undrained at the end of its 80-cycle gap and stretch the line beyond 720 cycles. The credit must cover every cycle from a drain's issue to the output register's load, including the cycle in which the word waits in the buffer. Counted against the buffer alone, this takes 4 entries (``pipeline_drain_rate``). Counting the output register as one more place, as the specification does by counting a drain until its word is transferred, gives the full rate with 3 entries and stays safe in the cycle model (``pipeline_transfer_credit`` and its rate configuration).

The output register counts only if it loads at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model gave the controller one more credit than the buffer has entries, which is the output register counted as room.

.. code-block:: text

   issue drain x3, read x3, merge x3, one write and retire
   issue drain, read, merge                     four drains in flight
   output buffer takes drain-data x3            buffer of 3 full, output register not loaded
   unexpected message: drain-data for a full output buffer

In the cycle model the same counting is safe, because the output register loads at the first edge at which it is empty or being taken. The rule is that the output register may be counted as room only while it loads at that edge. An output register that waits an extra cycle, or loads on a registered copy of ``sfo_ready``, must not be counted.

What the models leave out
-------------------------

The models leave these parts of the design unchecked:

* frame start and end, the early frame start, and the sweep after reset,
* hole fill, the previous-line shift register and the drain's look-ahead word,
* the distribution delay between the drain control and the banks, so drains issue at the bank's read port, whereas the specification counts a drain from its issue at the root,
* the eight banks in lockstep, of which one is modeled,
* the full sizes (six slots, 80 words, eight entries, weights to 7), which the scaled ring and the tracked word stand for,
* three pixel operations of one source line on the tracked word in the build with the write at ``t + 4``, which is run with two per line to stay under 5 minutes (the build with the write at ``t + 3`` has three),
* the pipeline windows of 3 and 4 in the message model, which is run with three operations in flight and weights 0 and 1 only, because four in flight did not finish within 5 minutes (more than 80 million states),
* fairness of the sink beyond the liveness check described above,
* the drain rate with more than 4 words per line.

Decisions taken in the models
-----------------------------

Some points of the pipeline are not fixed elsewhere, and the models settle them as follows. The RTL must follow the same reading, or the models must be changed with it.

* The forwarding table is positional. A cycle without an operation leaves an invalid entry, so the table holds the operations of the last three (four) cycles, not the last three operations.
* The forwarded word of a drain enters the output buffer at ``t + 2``, with its merged word, and the output register takes it at the next edge at the earliest.
* A word that reaches a full buffer is an error even if a word leaves at the same edge.
* A drain is in flight while it is in stage 0 or 1.
* A hole has weight 0 and no defined bit, and a pixel operation never writes weight 0.
* The drain control issues a drain in every free cycle in which one is due and a credit is available. The source may leave any cycle of a line empty, and the gap after a line is exactly its number of free cycles.
* The lines before the first source line count as drained when the model starts.
* In the message model, each step of a process is atomic. The bound on operations between issue and retire stands for the fixed latency of the pipeline, and the table never ages.
