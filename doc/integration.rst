Rubicon-SFP integration guide
=============================

Rubicon-SFP is a hard block on sky130hd, placed as a strip between the motion estimator on its north edge and the subfield sequencer on its south edge, with its register port on the west edge. It runs on two clocks, ``core_clk`` at 79 MHz and ``ctl_clk`` at 20 MHz, holds ten SRAM macros and has one supply pair. Its signals are routed on met1 to met4, and met5 carries only its supply straps, which are also its supply pins. This guide tells you how to place, connect, constrain and time the block in your chip, and how to build its views.

Outline and orientation
-----------------------

The outline was fixed at RTL freeze and does not follow the netlist any more. The core sits inside the die on the site and row grid, 22 sites (0.46 um each) in from the west and east edges and 4 rows (2.72 um each) in from the south and north edges.

==========================  ============================================
Figure                      Value
==========================  ============================================
Die                         5,783.12 x 1,286.56 um (7.440 mm2, 4.495:1)
Core margin, west and east  22 x 0.46 = 10.12 um
Core margin, south, north   4 x 2.72 = 10.88 um
Core                        5,762.88 x 1,264.80 um
==========================  ============================================

You must place the block unrotated (R0), with its origin at the lower left corner of the die, so that the north pins face the motion estimator and the south pins the sequencer. The east edge has no pins.

The signal pins and every macro position in this guide come from the frozen database of run ``clean_r2`` on the fixed outline, and runs ``clean_r4``, ``rel1`` to ``rel4`` and ``rel5`` to ``rel7`` keep them. Release 1.2 (run ``rel4``) changed the supply grid: its met5 straps are 6.4 um wide and reach the die edges. Releases 1.3 (runs ``rel5`` and ``rel6``) and 1.4 (run ``rel7``) change the core's logic and keep the outline, pins, macros and grid. The pin order table (``doc/integration_pins.rst``) comes from the frozen database of ``rel5`` and equals those of ``rel4``, ``rel6`` and ``rel7``. Take every position from the pin list of the frozen block (see `Views`_).

Zones
~~~~~

The banks stand in one row across the strip, rotated, 3.4 um below the core's centre (their tops 1.29 um into a global-routing cell), so that a band stays free above and below them. Even banks are placed R270 and odd banks R90, so that the read ports of banks 0 and 1, 2 and 3, 4 and 5, 6 and 7 face a shared read channel. The code table and the vector store stand mirrored about x (MX) in the centre zone, 40 um below the north edge of the core, with their lookup ports facing south, 40 um apart; no cell stands in the gap between their keep-outs. The slack beside the macros is shared out with weights of 1.5 for the west zone, 2 for each read channel and 1 for each write channel. The floorplan log gives the x range of every zone.

=================  ===========================================================================================
Zone               Contents
=================  ===========================================================================================
West zone          Register port, ``ctl_clk`` domain, write side of bank 0
Bank 0
Read channel 0/1   Bank pipelines of slices 0 and 1, drain, output bytes 0 and 1
Bank 1
Write channel 1/2
Bank 2
Read channel 2/3   Slices 2 and 3
Bank 3
Centre zone        Code table, vector store, input stage, coder, vector unit, distribution root, drain control
Bank 4
Read channel 4/5   Slices 4 and 5
Bank 5
Write channel 5/6
Bank 6
Read channel 6/7   Slices 6 and 7
Bank 7
East zone          Write side of bank 7
=================  ===========================================================================================

Every macro has a keep-out of 10 um on all four sides. The lower edge of each bank lies 0.15 um above a multiple of 0.68 um, and its west edge 0.34 um above a multiple of 0.46 um, so that the rotated pins of the banks lie on the met3 tracks and are reached on met4 through a via3 0.12 um inside the bank edge. The met4 pin band of every rotated bank is blocked to other wiring.

Pins
----

The signal pins lie on met2 along the north and south edges (0.28 x 2.0 um) and on met3 along the west edge (2.0 x 0.30 um), each on a routing track. Your wiring must reach them from outside the die, because the block is obstructed on every layer up to met4 (see `Views`_).

=====  =====  =====================================================================================================
Edge   Layer  Arrangement
=====  =====  =====================================================================================================
North  met2   Pixel, clock, reset and vector pins at a pitch of 9.2 um, ``core_clk`` above the gap between the tables
South  met2   Output byte ``s`` (``sfo_data[8s+7:8s]``) below the read channel that holds lane ``s``, 16 pins to a
              channel at a pitch of 4.6 um centred on it. ``sfo_valid``, ``sfo_ready`` and ``sfo_frame_start`` at
              9.2 um below the centre zone
West   met3   Register port, control clock and reset, test and scan pins at a pitch of 6.8 um, centred on the core
=====  =====  =====================================================================================================

The table below gives the order of the pins along each edge. It is the order that the block proposes for agreement with the motion estimator and the subfield sequencer. No agreement on it has been recorded yet, so you must check it against the pin list of the frozen block before you fix your own pins.

.. include:: integration_pins.rst

Budgets at the pins
~~~~~~~~~~~~~~~~~~~

Each budget is the share of the clock period that lies outside the block, counted from the mean arrival of the clock at the block's registers. The written SDC of each mode names one register clock pin near that mean as the reference of every input and output delay. Every minimum delay is 0 ns, so an input must not change before that arrival plus the block's hold time, which the timing models give.

===============================================  =========  ===========  ============  ========
Pins                                             Clock      Input delay  Output delay  Inside
===============================================  =========  ===========  ============  ========
``pix_*`` and ``vec_*`` inputs, ``sfo_ready``    core_clk   5.1 ns                     7.18 ns
``sfo_*`` outputs, ``pix_ready``, ``vec_ready``  core_clk                5.7 ns        6.58 ns
``reg_*``                                        ctl_clk    25 ns        25 ns         24.62 ns
``scan_in[1]`` to ``scan_in[3]``, ``scan_out``   core_clk   6.33 ns      6.33 ns
``scan_in[0]``                                   ctl_clk    25 ns
Every port in shift mode                         its clock  25 ns        25 ns
===============================================  =========  ===========  ============  ========

The inside figure is the period less the outside budget and the 0.38 ns of setup uncertainty. The block is timed with a ``sky130_fd_sc_hd__buf_4`` driving every input and 10 fF on every output, and you must stay within the same drive and load at your end or time the pins again. Every input except ``sfo_ready`` is registered at its pin, and every output comes from a register beside its pin. ``sfo_ready`` enables the 65 output registers along the south band. The port functions and handshakes are given in the interface description (``doc/interface.rst``).

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The cells' ``VPWR`` and ``VPB`` and the SRAMs' ``vccd1`` are joined to ``VDD`` inside the block, and ``VGND``, ``VNB`` and ``vssd1`` to ``VSS``. You connect your chip's core supply (``vccd1`` and ``vssd1`` in the SRAMs' naming) to these two pins.

The grid of the block has met1 rails on every row, met4 straps in pairs every 120 um over the logic zones and met5 straps in pairs across the whole die. The met5 straps are the supply pins, 6.4 um wide, and run from the west edge of the die to its east edge. A rotated bank has the met4 bars of its supply ring along its short edges, which then run east-west, so four straps lie over those bars, at the same heights for all eight banks (``VSS`` below ``VDD`` on the lower bars, ``VDD`` below ``VSS`` on the upper ones). The regular pairs lie at a pitch of 84.83 um, one eighth of the distance between the outer bank straps, so that every regular pair lies half a pitch from the bank straps. The two straps of a pair are 1.8 um apart. Two short ``VDD`` pieces over the table macros (y = 1,259.7 um, x = 2,352.7 to 3,434.3 um) are pins as well, but need no feed of yours, because they are joined through met4 to the straps. The pin list and the pin order section give the net, centre line and width of every strap.

sky130 has no metal above met5, so your grid cannot cross the block on a layer of its own, and you feed the block at the two ends of its straps:

* Lay two met4 rings beside the west edge of the die and two beside the east edge, outside the die, one for ``VDD`` and one for ``VSS``.
* Continue each strap end as a met5 stub across both rings of its edge, and join it to its own net's ring with a via4 array. ``VDD`` and ``VSS`` ends alternate 1.8 um apart up each edge, so a met5 ring could not meet the ends of one net alone.
* Place no met5 of your own over the block. The abstract has no obstruction on met5, whose only shapes are the supply pins.

Sign-off's IR check feeds each net at exactly those points, one at each end of every strap (``signoff/rubicon_sfp.feeds.toml``), so the block's drop is counted from its strap ends down to the cells. Your grid's drop from its supply to the rings and stubs comes on top, and the two together must stay within the 3% static drop per rail. The drop of the block is given under `Timing and IR drop`_.

The table below gives the current of every strap end at both levels from sign-off's IR run, and the via4 cuts that it needs at 2.49 mA a cut (the kit's rating). The largest end carries 4.44 mA (ECO, run ``rel7``), so a via4 array three cuts across your ring and four across the strap (29.9 mA) carries any end, and a 6.4 um strap is rated 65 mA. The ends of the four bank straps carry the most.

.. include:: integration_supply.rst

Clocks and resets
-----------------

=============  ============  ==========  =====================================================================
Clock          Pin           Period      Use
=============  ============  ==========  =====================================================================
``core_clk``   north         12.66 ns    Every pixel, vector, bank and output register, and the SRAMs
``ctl_clk``    west, first   50 ns       Register port and register file, asynchronous to ``core_clk``
=============  ============  ==========  =====================================================================

Both clocks have 0.38 ns of setup uncertainty and 50 ps of hold uncertainty, and 5% of variation on cells and nets. Every path between the two clocks is a two-stage synchronizer or held data that one qualifies, bounded by ``set_max_delay`` of one core period without a hold check. You need no timing between the two clocks at your level.

Each clock enters a designed trunk with local trees from its taps. The timing models carry the block's clock insertion delay at each corner, as the minimum and maximum clock tree path of each clock pin. Your tree must allow for it at the block's clock pins, and you must balance the clocks of your registers on the block's ports against the block's registers, not against the pin.

Both resets, ``core_rst_n`` and ``ctl_rst_n``, are asserted low asynchronously and released through a two-stage synchronizer in their own domain. They are bounded to one core period with no hold check. ``core_rst_n`` must stay low for at least 4 ``ctl_clk`` cycles and ``ctl_rst_n`` for at least 2. The interface description gives what each reset does.

Scan
----

Every flip-flop is a scan flip-flop, on four chains of 3,230, 3,230, 3,230 and 3,229 flops (run ``rel7``), stitched by location so that both ends of every chain lie near the scan pins on the west edge. Chain 0 starts with the 278 ``ctl_clk`` flops and passes into ``core_clk`` through a lockup latch (``scan_lockup_0_0``), which is why ``scan_in[0]`` is timed on ``ctl_clk``. The flow writes the order of every chain to ``build/flow/scan_chains.txt``.

=============  ==========================  ==========================================
Pin            Functional mode             Shift mode
=============  ==========================  ==========================================
``test_mode``  0                           1, holds the synchronized resets inactive
``scan_en``    0                           1, selects the scan inputs, opens the clock gates
``core_clk``   12.66 ns                    50 ns, from the same source as ``ctl_clk``
``ctl_clk``    50 ns, asynchronous         50 ns
=============  ==========================  ==========================================

In functional mode you must hold ``test_mode`` and ``scan_en`` low. In shift mode both clocks must come from one tester source, because chain 0 passes from one clock to the other.

Views
-----

The views are built from a routed database and are not kept in the repository. ``make handoff`` builds them for the frozen block from ``build/route``, and ``make handoff-eco`` builds them with the same recipe for the kit-update ECO from ``build/eco``. Neither target runs the flow: a missing database stops them with a message. Each view also has a target of its own, ``handoff-NAME`` for the frozen block and ``handoff-eco-NAME`` for the ECO.

===========  ======================================================  ==========================================================
Target name  File in ``build/handoff/frozen`` or ``eco``             Contents
===========  ======================================================  ==========================================================
``gds``      ``rubicon_sfp.gds``                                     The layout, a copy of ``6_final.gds``
``lef``      ``rubicon_sfp.lef``                                     Abstract with every pin, one obstruction a layer to met4
``netlist``  ``rubicon_sfp.v``, ``rubicon_sfp_power.v``              Flat netlist, and the same with supply pins, both without
                                                                     fill and tap cells
``spef``     ``rubicon_sfp_CORNER.spef``                             Parasitics of the corner, extracted as sign-off extracts
``sdc``      ``rubicon_sfp_func.sdc``, ``rubicon_sfp_shift.sdc``     Constraints of each mode as written out for the block
``lib``      ``rubicon_sfp_CORNER.lib``                              Timing model of the corner
``pins``     ``rubicon_sfp_pins.csv``                                Pin list, and the order table of this guide
===========  ======================================================  ==========================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, with the kit's Liberty of the same name and the maximum, nominal and minimum extraction rules in that order. The following make variables move the inputs and outputs:

=======================  ======================  ==========================================================
Variable                 Default                 Meaning
=======================  ======================  ==========================================================
``HANDOFF_SOURCE``       ``build/route``         Folder with ``6_final.odb`` and ``6_final.gds`` of the frozen block
``HANDOFF_ECO_SOURCE``   ``build/eco``           The same for the ECO
``HANDOFF_VIEWS``        ``build/views``         Run-time SRAM views (LEF and typical Liberty)
``HANDOFF_DIR``          ``build/handoff``       Where the views are written
=======================  ======================  ==========================================================

Every OpenROAD session runs on two threads, and the sessions run one after the other. A whole build of each level of the release run ``rel7`` took 10 to 11 minutes beside other runs (``make handoff``, ``make handoff-eco``). Both pin tables equal the committed one byte for byte, and the abstract gives every strap and short piece as a met5 rectangle of its supply pin. The model sessions of the frozen build read setup slack of +0.252, +3.512 and +4.217 ns at ss, tt and ff, and hold slack of +0.494, +0.182 and +0.083 ns, the worst hold at ff on the removal check of ``u_regs/offset[40]`` behind the control reset's synchronizer. Those of the ECO build read setup slack of +0.646, +3.556 and +4.234 ns and hold slack of +0.027, -0.019 and -0.037 ns, the worst at ff from ``pix_gray[3]`` into ``u_input/pin_gray[3]`` with an ideal edge at the port. The ECO's model therefore asks for a hold time on the pixel input that your driver's own delay must cover, as the specification's driving cell does in sign-off, which reads no hold miss (worst hold +0.103 ns frozen, +0.046 ns ECO). Each model's log (``build/handoff/*/logs/model_CORNER.log``) prints its paths.

Note the following about the views:

* The database is flattened once, and the clock tree's escaped slashes are written plainly, so that the netlist, the SPEF and the SDC name every cell and net in the same form. The SPEF declares ``|`` as its divider, because the flat names keep their module path with a slash (``g_slice[6].u_lane/net1``). You must read it with that divider.
* Each timing model is written in an OpenROAD session that holds its corner alone. With several corners loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at your level. The models of run ``rel4_repeat`` show it: their clock-to-output arcs span 3.001 to 10.031 ns over the tables' load points at ss, 1.622 to 4.629 ns at tt and 1.066 to 3.395 ns at ff (frozen block; ECO 3.046 to 10.261, 1.647 to 4.755 and 1.081 to 3.477 ns).
* The models are written from the functional SDC without its ``set_driving_cell`` lines (``rubicon_sfp_func_CORNER.model.sdc`` beside them), because ``write_timing_model`` adds a port's driving cell to every arc from it, the clock port's included. Your own drivers come on top of the model's arcs.
* The written SDC holds the reference pin of every port delay. Read it only with the netlist and SPEF of the same build.
* The pin list is comma-separated, with one line for every pin shape under a header line, and begins with a comment line that names the script and the database. Its columns are ``name``, ``direction``, ``use``, ``edge``, ``order``, ``layer``, and the centre (``x_um``, ``y_um``) and size (``width_um``, ``height_um``) of the shape. North and south pins are numbered west to east, west pins north to south, the met5 supply straps (edge ``strap``) south to north, and the short supply pieces have edge ``area``. The short boxes that the grid generator adds at each end of a strap lie inside it and are not listed.
* ``make pin-table`` builds the pin list of the frozen block and copies its order table into ``doc/integration_pins.rst``, which is committed.

Timing and IR drop
------------------

Every figure below names the run that made it. The frozen block comes from the release run ``rel7`` (``runs/rel7.rst``): ``make signoff`` from a clean clone of 0b89fdf, continued at 75fbe8b from the detailed-route stage, whose whole sign-off with ``--record`` gave SIGNOFF PASS. The ECO is built on that frozen block in the same run and signed off by a whole run with ``--record`` at 75fbe8b. The ECO is timed on the updated kit (banned cells don't-use, met1 to met4 capacitance +10%). The IR drop is fed at the two ends of every met5 strap, as your rings feed it (see `Supplies`_).

==================================  ==========================================  =========================================
Figure                              Frozen block                                ECO
==================================  ==========================================  =========================================
Run                                 ``rel7``, SIGNOFF PASS                      ``rel7``, SIGNOFF PASS (updated kit)
Setup, func, ss / tt / ff           +0.239 / +3.530 / +4.227 ns                 +0.646 / +3.574 / +4.244 ns
Setup, shift, ss                    +10.620 ns                                  +10.514 ns
Hold, func, ss / tt / ff            +0.513 / +0.218 / +0.103 ns                 +0.282 / +0.107 / +0.046 ns
core_clk insertion, ss / tt / ff    4.395 / 2.468 / 1.646 ns (mean)             4.570 / 2.567 / 1.708 ns (mean)
ctl_clk insertion, ss / tt / ff     1.938 / 1.078 / 0.721 ns (mean)             1.977 / 1.099 / 0.734 ns (mean)
Port registers, core_clk, ss        up to 0.286 ns from the mean (0.5 allowed)  up to 0.250 ns from the mean
Static IR drop, VDD / VSS           18.2 / 17.5 mV (1.01 / 0.97%), estimate     18.4 / 17.6 mV (1.02 / 0.98%), estimate
Largest strap-end current           4.41 mA                                     4.44 mA
Power on the workload at tt         170 mW (93 mW in the macros), estimate      172 mW (93 mW in the macros), estimate
==================================  ==========================================  =========================================

The port registers of ``core_clk`` lie within 0.286 ns of the clock's mean at ss and 0.096 ns at ff in the frozen block of ``rel7`` (``u_vector/pin_data[0]`` the farthest at both), inside the 0.38 ns that the block's own rule allows; those of ``ctl_clk`` lie within 0.033 ns. Your input and output budgets see those arrivals. In the ECO they lie within 0.250 ns at ss and 0.086 ns at ff (``u_vector/pin_data[0]``), timed on the updated kit. The IR drop is the block's share from its strap ends down. Your grid's drop to the strap ends adds to it within the 3%.

SRAM models
-----------

The SRAMs have a typical view only (1.8 V, 25 C). Sign-off, the flow and the timing models of every corner use that view, derated by 10% early and late as the SDC sets it, in place of a real slow or fast view. Every figure that rests on an SRAM arc is therefore an estimate:

* Paths that start or end at an SRAM pin, in every mode and corner, including the slack figures above where such a path binds.
* The SRAM arcs inside the timing models of all three corners, in particular the paths from ``pix_*`` and ``vec_*`` into the code table and the vector store and from the banks to the ``sfo_*`` registers.
* The power figure and the IR drop, which use the SRAMs' typical Liberty and a fixed power per macro.

Rebuilding the block
--------------------

Each stage is an OpenROAD script in ``flow/`` that saves its database under ``build/flow/`` or ``build/route/``. ``make`` redoes a stage only when the content of its scripts, its settings in ``flow/config.mk`` or the stage before it has changed, and you can run any stage by its name.

=============  ======================================  ===========================================================
Target         Database                                Work
=============  ======================================  ===========================================================
``views``      ``build/views/``                        SRAM LEF with gate areas and the bank's met4 pin-band blockage, Liberty without the 0.04 ns limit
``synth``      ``1_synth.odb``                         Synthesis through ORFS
``floorplan``  ``2_1_floorplan.odb``                   Fixed outline, tracks
``macros``     ``2_2_macros.odb``                      Banks and tables, keep-outs, the tables' gap blocked
``pins``       ``2_3_pins.odb``                        Pin order above
``taps``       ``2_4_taps.odb``                        Tap cells
``scan``       ``2_5_scan.odb``                        Scan flops, scan enables on ``scan_en``
``pdn``        ``2_6_pdn.odb``                         Power grid
``blockages``  ``3_1_blockages.odb``                   Soft blockages in narrow gaps
``place``      ``3_2_global.odb``                      Global placement, trees of wide nets, scan chains
``legalize``   ``3_3_legal.odb``                       Detailed placement
``repair``     ``3_4_repair.odb``                      Slew, capacitance and setup repair at the slow corner
``cts``        ``build/route/4_1_cts.odb``             Clock trunks and local trees, setup and hold repair
``groute``     ``build/route/5_1_grt.odb``             Global route, slew and antenna repair, setup and hold repair
``droute``     ``build/route/5_2_route.odb``           Detailed route, antenna rounds, repair on the corner extractions
``eco``        ``build/route/5_3_eco.odb``             Repair only where the corner extractions fail
``final``      ``build/route/6_final.odb``             Fill cells, DEF, netlist, SPEF, SDC
``gds``        ``build/route/6_final.gds``             GDS streamed by KLayout with the kit's layer table
=============  ======================================  ===========================================================
