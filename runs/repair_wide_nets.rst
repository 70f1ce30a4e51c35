Repair of wide nets
===================

The first repair of the real RTL (LANES 8, 51,049 cells) ran ``repair_design`` for over twelve minutes without passing its first net group:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     59677

The stand-in netlist had repaired in a minute. The difference is that the scan stage now ties every scan enable to ``scan_en``. Two nets then have thousands of sinks: ``scan_en`` (12,903) and the synchronized core reset ``reset_n`` (6,313). With ``scan_en`` set dont_touch, ``repair_design`` ran through 45,000 nets in four minutes and then stalled on ``reset_n``. Timing-driven global placement, which calls the same repair, stalled in the same way. ``-buffer_gain`` is deprecated in this OpenROAD and stopped with EST-0104.

Fix
---

The place stage sets every signal net of more than ``FANOUT_TREE_LIMIT`` (1,000) sinks that reaches no clock pin dont_touch during global placement, then drives its sinks through a tree of ``buf_8`` cells, each at the centre of a group of at most 24 sinks found by splitting the sinks at the median of their wider spread (``flow/fanout.tcl``). ``repair_design`` then sizes the tree like any other net.

.. code-block:: text

   fanout: reset_n level 0, 424 buffers
   fanout: scan_en level 0, 1024 buffers
   fanout: scan_en level 1, 64 buffers

=========================  ======================  ======================
Figure                     Before                  After
=========================  ======================  ======================
``repair_design``          stopped after 12 min    done, 7.7 min with setup repair
Timing-driven placement    stopped after 10 min    stopped again, left off
=========================  ======================  ======================

Timing-driven placement stalled at the start of its first repair even with both nets set dont_touch, so ``GPL_TIMING_DRIVEN`` is 0. Its cause was not found.
