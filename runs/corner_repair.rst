Repair on corner extractions and the ctl_clk root
=================================================

Run ``corner_repair`` took the placement of run ``table_group`` through the clock tree, global and detailed routing, the ECO stage, fill and GDS with the scripts of commit c470eeb, in one build folder (not a clean clone). A whole ``signoff run`` with ``--record`` and the project's own checks then ran on its final layout. Commit 3e08c37 later changed only where the detailed-route stage writes its congestion report.

Causes and fixes
----------------

* Clock-pin slew at tt. Local tree nets with a register over 150 um from their driver are split into regions of at most 120 um with a ``clkbuf_8`` each (11 nets, 36 buffers), see run ``split_leaves``. The worst clock pin now sees 111 ps at tt.
* ``ctl_clk`` port net. A ``clkbuf_16`` at the pin drives the net to the tap on the trunk's wide rule, so a detour of the global route no longer loads the pin.
* Slew at ss. The detailed-route stage extracts its routes with the slow corner's maximum and the fast corner's minimum rules, and in the same session splits each net whose far pin is too slow at the route point farthest from its driver and that pin, then repairs setup and hold to zero. On the maximum rules this route first read 36 misses and setup -0.088 ns, which the global routes' estimate (+0.027 ns) had not shown.

Results
-------

The repair rounds, on the corner extractions in the detailed-route session:

=====  ================  =============  =====================================  ==================
Round  Misses            Setup at ss    Change                                 Markers, antennas
=====  ================  =============  =====================================  ==================
1      36                -0.088 ns      11 nets split, 3 setup buffers         0, 5 then 0
2      3                 -0.066 ns      1 net split, 1 cell resized            0, 1 then 0
3      2 (SRAM pins)     +0.037 ns      none (held nets)                       0, 0
=====  ================  =============  =====================================  ==================

======================================  =================================  =================================
Figure                                  ``table_group``                    ``corner_repair``
======================================  =================================  =================================
Group means, global routes, ss / ff     0.360 / 0.135 ns                   0.383 / 0.169 ns
Setup / hold, global routes             +0.299 / +0.150 ns                 +0.027 / +0.144 ns
Hold buffers                            0.44% (319)                        0.49% (358)
Detailed route                          0 markers, 93 antenna nets         0 markers, 101 antenna nets
Setup, sign-off, ss / tt / ff           +0.103 / +3.533 / +4.230 ns        +0.037 / +3.435 / +4.225 ns
Hold, sign-off, ff / tt / ss            +0.115 / +0.217 / +0.453 ns        +0.054 / +0.165 / +0.494 ns
Clock-pin slew at tt                    340 ps, 15 pins over               111 ps, none over
core_clk port registers, ss / tt / ff   0.286 / 0.175 / 0.112 ns           0.382 / 0.234 / 0.160 ns
ctl_clk port registers, ss              0.026 ns                           0.132 ns
Slew pins at ss                         10, worst 1.175 ns                 2, worst 1.254 ns (SRAM pins)
Gate-level runs                         23 of 24                           24 of 24
DRC / LVS / antennas / routing          clean                              clean
IR drop, VDD / VSS                      0.09% / 0.0875%                    0.091% / 0.088% (estimate)
Power at tt on the workload             169.2 mW                           169.5 mW (estimate)
Standard cells at the end               58,905 (720,829 um2)               58,966 (721,637 um2)
======================================  =================================  =================================

.. code-block:: text

   SIGNOFF FAIL rubicon_sfp (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record
   fail slew/func/ss_100C_1v60: 2 pins over; worst g_slice[3].u_bank/u_sram/u_macro/addr1[4] 1.254 ns (at most 1), g_slice[3].u_bank/u_sram/u_macro/addr1[2] 1.063 ns (at most 1)
   pass slew/func/tt_025C_1v80: 111.3 ps (at most 150), u_regs/lines[2]$_DFFE_PN0P_/CLK; 0 of 12898 pins over
   pass port_skew/func/ss_100C_1v60/core_clk: 0.38235 ns (at most 0.5), u_regs/work_offset[4]$_DFFE_PN0P_/CLK at 5.014, mean 4.632

Setup at ss is limited by ``pix_valid`` into ``u_input/pin_count[8]`` (+0.037 ns), hold at ff by ``g_slice[3].u_bank/history[2]`` into the scan input of ``fifo_byte[25]`` (+0.054 ns); both paths are in ``runs/corner_repair_paths.rpt``. The lock check read N/A only because the run was made in a worktree with no lock folder beside it. The ``--record`` run wrote ``runs/signoff.csv``, which is not committed, because the layout did not pass.

The own checks: scan shift through all four chains and the reset check on the RTL and the final netlist passed, the hold-buffer share is 0.49% and utilization 47.37%. The port-register check, now on the corner extractions, failed at ss by 2 ps: ``u_regs/work_offset[4]`` (behind ``scan_in[1]``) lies 0.382 ns after the ``core_clk`` mean, against the project's 0.380 ns. It passes at ff (0.160 ns) and for ``ctl_clk`` (0.132 ns).

What failed or was not run
--------------------------

* Slew at ss on two address pins of bank 3. Each SRAM driver stands 13 um above its pin, but the router reached ``addr1[4]`` over an 800 um loop of met1 and met2 round the bank's top edge, whose gcell (y 979.8 to 986.7 um) straddles the macro edge at 984 um and has no vertical room. These nets are held, so the repair rounds leave them. Laying the bank tops about 0.8 um above a gcell row, or routing such a net afresh in the repair round, is untried.
* Setup at ss has no margin for the kit update. Timed with the met1 to met4 capacitance raised 10% (the updated maximum rules and Liberty, in the kit-update ECO's first stage with 3e08c37's scripts plus the merged ECO), this database reads setup -0.489 ns (TNS -3.391 ns) and hold +0.063 ns. That stage's repair then reached +0.059 ns and +0.051 ns on its placement estimate; the rest of the ECO was not run on this database.
* This was not a clean-clone ``make signoff``.
