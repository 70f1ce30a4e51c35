Run rel4_repeat: release 1.2 rebuilt on a replaced machine
==========================================================

Run ``rel4_repeat`` repeats the release run ``rel4`` on a new machine of the same kind (Debian 13, signoff 1.6d, OpenROAD 26Q2, Yosys 0.69), to show that one command still rebuilds every result of release 1.2 from the committed files. It is ``make signoff`` from a clean clone of 94e6e5e with ``build/`` linked to an empty folder under ``/var/cache``, started at 13:27 on cores 0 to 13 (``taskset -c 0-13``), ten minutes into the session, after the CI run. It ended at 16:12 with exit 0, 2 h 44 min after its start. Between db0d3f0 (``rel4``'s commit) and 94e6e5e only documents, records and the generator of the integration guide's supply table changed. No ``--release`` run was made: ``rel4``'s stands.

Result
------

Both levels repeat ``rel4`` exactly. The final DEF of the frozen block has ``rel4``'s MD5 sum, 68fcee7243e754a52f2075f1301120d2, and that of the ECO has ``rel4``'s, caf1026fb54e137e72d97c91d173eda7. Every stage printed ``rel4``'s figures (setup +0.495 ns at the global route, +0.628 ns after the detailed route, 356 hold buffers, 58,439 cells; in the ECO, extraction 1 with 15 slew misses and setup +0.338 ns, 13 nets split, extraction 2 with setup +0.589 ns; 425 cells added, 273 removed, 138 resized, 3 moved).

.. code-block:: text

   SIGNOFF PASS rubicon_sfp: 31 passed; not applicable: frozen, rebuilt, levels
   drop/VDD 1.0121 % (at most 3), 18.2 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS 0.96889 % (at most 3), 17.4 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.411 mA (VDD east end at y 306.020)

   SIGNOFF PASS rubicon_sfp-eco: 32 passed; not applicable: rebuilt, levels
   drop/VDD 1.0189 % (at most 3), 18.3 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   drop/VSS 0.97528 % (at most 3), 17.6 mV at g_slice[4].u_bank/u_sram/u_macro (3723.01, 639.54)
   strap_currents: PASS every one of 66 ends within its strap and via4 ratings, largest 4.435 mA (VDD east end at y 306.020)

==============================  ==========================  ==========================
Figure (sign-off's report)      Frozen                      ECO, updated kit
==============================  ==========================  ==========================
``setup_slack_ns``              0.627857                    0.58855
``hold_slack_ns``               0.0507                      0.025913
``clock_skew_ns``               1.277635                    1.3211
``port_skew_ns``                0.2647                      0.2681
``clock_slew_ps``               108.787                     113.084
``power_mw``                    170.029                     171.392
``eco_cells_displaced``                                     276
==============================  ==========================  ==========================

Every own check passed at both levels, as in ``rel4``: scan shift through all four chains, the reset check, hold buffers (0.49% and 0.11%), utilization, the port registers, no banned instance and the frozen macros, pins and supply wiring in the ECO, the strap feeds and the strap-end currents.

Views and the per-corner models
-------------------------------

``make handoff`` (14:43 to 14:48, on one core beside the sign-off runs) and ``make handoff-eco`` (16:12 to 16:17) built both levels' views from this run's databases. The frozen pin table equals the committed ``doc/integration_pins.rst`` byte for byte, and the ECO's equals the frozen one. The model sessions read ``rel4``'s slack (frozen setup +0.628, +3.559, +4.238 ns and hold -0.094, -0.049, -0.041 ns at ss, tt and ff; ECO setup +0.601, +3.583, +4.245 ns and hold -0.054, -0.026, -0.025 ns).

Each timing model is written in a session that loads its own corner only, so that the fast model does not take the slow corner's clock-to-output. The written models show it: over the 210 clock-to-output arcs (``timing_type : rising_edge``) of each model, the delays at the tables' load points span

==========  ==========================  ==========================
Corner      Frozen model                ECO model
==========  ==========================  ==========================
ss          3.001 to 10.031 ns          3.046 to 10.261 ns
tt          1.622 to 4.629 ns           1.647 to 4.755 ns
ff          1.066 to 3.395 ns           1.081 to 3.477 ns
==========  ==========================  ==========================

The figures were read from the written Liberty files by a short script over their ``cell_rise`` and ``cell_fall`` tables; the script is not part of the repository.
