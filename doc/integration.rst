Rubicon-SFP integration notes
=============================

Rubicon-SFP is a hard block of 5,741.26 x 1,294.72 um on sky130hd, placed as a strip between the motion estimator on its north edge and the subfield sequencer on its south edge. It has one supply pair, ``VDD`` and ``VSS``, whose pins are the met5 straps of its grid. Its signal pins lie on met2 (north and south edges) and met3 (west edge), and its signals are routed on met1 to met4 only. The east edge has no pins.

Outline
-------

The outline follows from the measured area of the synthesized netlist, so it moves with the RTL until RTL freeze. The floorplan stage counts every standard cell, every flop at the size of its scan twin and the ten macros, and adds the tap cells, which come one per 28 um of row (``tapcell -distance 14``). With ``A`` the cell area, ``M`` the macro area, ``t`` the tap share of the area outside the macros (1.64%) and ``u`` the utilization target, the core area is ``(A + M (1 - t)) / (u - t)``. Its width is the square root of 4.5 times that area, rounded up to the site width, and its height is the rest, rounded up to the row height.

=====================================  ================================
Figure                                 Value
=====================================  ================================
Cell area with scan flops (``A``)      539,230 um2
Macro area (``M``)                     2,657,733 um2
Utilization target (``u``)             45%, counted as sign-off counts it
Core                                   5,721.02 x 1,272.96 um
Core margin, west and east             10.12 um
Core margin, south and north           10.88 um
Die                                    5,741.26 x 1,294.72 um
=====================================  ================================

Note that the figures above are those of the RTL as synthesized at the time of this floorplan (46,106 cells with ``LANES`` at 6). You must take the outline from ``build/flow/logs/floorplan.log`` of the frozen RTL.

Zones
-----

The banks stand in one row, rotated, at one height (lower edge at y = 305.47 um), so that a band of about 295 um stays free above and below them. Even banks are placed R270 and odd banks R90, so that the read ports (port 1) of banks 0 and 1, 2 and 3, 4 and 5, 6 and 7 face a shared read channel. The code table and the vector store stand mirrored about x (MX) in the centre zone, 40 um below the north edge of the core, with their lookup ports facing south. The slack beside the macros is shared out with weights of 1.5 for the west zone, 2 for each read channel and 1 for each write channel.

=================  ====================  ===========================================================================================
Zone               x (um)                Contents
=================  ====================  ===========================================================================================
West zone          10.12 to 154.10       Register port, ``ctl_clk`` domain, write side of bank 0
Bank 0             154.10 to 570.64
Read channel 0/1   570.64 to 762.22      Banks 0 and 1 pipelines, drain and output bytes 0 and 1
Bank 1             762.22 to 1,178.76
Write channel 1/2  1,178.76 to 1,274.66
Bank 2             1,274.66 to 1,691.20
Read channel 2/3   1,691.20 to 1,882.78  Slices 2 and 3
Bank 3             1,882.78 to 2,299.32
Centre zone        2,299.32 to 3,490.48  Code table, vector store, input stage, coder, vector unit, distribution root, drain control
Bank 4             3,490.48 to 3,907.02
Read channel 4/5   3,907.02 to 4,098.60  Slices 4 and 5
Bank 5             4,098.60 to 4,515.14
Write channel 5/6  4,515.14 to 4,611.04
Bank 6             4,611.04 to 5,027.58
Read channel 6/7   5,027.58 to 5,219.16  Slices 6 and 7
Bank 7             5,219.16 to 5,635.70
East zone          5,635.70 to 5,731.14  Write side of bank 7
=================  ====================  ===========================================================================================

The lower edge of each bank lies 0.15 um above a multiple of 0.68 um. The pin centres of both macros lie 0.19 um above a multiple of 0.68 um in the macro's own frame, so that the rotated pins of a bank then sit on the met3 tracks. Every macro has a hard keep-out of 10 um on all four sides. The 40 um gap between the two tables and the gap between the tables and the north edge are covered by soft blockages.

With ``LANES`` at 6, slices 0 and 1 have no lane, so read channel 0/1 holds only their bank pipelines. The distribution leaf registers of each pair are held at the head of its read channel, in the north band, during global placement, and the lanes are placed beside them.

Pins
----

The north pins lie on met2 at a pitch of 9.2 um, west to east in the order below, with ``core_clk`` above the gap between the two tables (x = 2,895.01 um).

=====  ==================================================
Order  Pins, west to east
=====  ==================================================
1      ``pix_gray[0]`` to ``pix_gray[7]``
9      ``pix_line_start``, ``pix_frame_start``, ``pix_valid``, ``pix_ready``
13     ``core_clk``, ``core_rst_n``
15     ``vec_ready``, ``vec_valid``, ``vec_frame_start``
18     ``vec_data[0]`` to ``vec_data[15]``
=====  ==================================================

The south pins lie on met2. Output byte ``s`` (``sfo_data[8s+7:8s]``, bit ``8s`` westmost) lies below the read channel that holds lane ``s``, so bytes 0 and 1 are below read channel 0/1, and so on. The 16 bits below each read channel are centred on it at a pitch of 4.6 um. ``sfo_valid``, ``sfo_ready`` and ``sfo_frame_start`` lie west to east at a pitch of 9.2 um around the south centre (x = 2,885.81 to 2,904.41 um).

The west pins lie on met3 at a pitch of 6.8 um, north to south in the order below, centred on the core's height.

=====  ==================================================
Order  Pins, north to south
=====  ==================================================
1      ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``
6      ``reg_addr[0]`` to ``reg_addr[7]``
14     ``reg_wdata[0]`` to ``reg_wdata[31]``
46     ``reg_rdata[0]`` to ``reg_rdata[31]``
78     ``test_mode``, ``scan_en``
80     ``scan_in[0]`` to ``scan_in[3]``
84     ``scan_out[0]`` to ``scan_out[3]``
=====  ==================================================

Power grid
----------

The grid has met1 rails on every row, met4 straps in pairs every 120 um over the logic zones and met5 straps in pairs across the whole strip. The met5 straps are the block's supply pins, and your grid must feed them from above. A rotated bank has the met4 bars of its supply ring along its short edges, which then run east-west, so four full-length met5 straps lie exactly over them, at the same heights for all eight banks.

==========================  ===================  =========================
met5 strap                  y centre (um)        Net
==========================  ===================  =========================
Lower bank bar, outer       307.70               ``VSS``
Lower bank bar, inner       311.10               ``VDD``
Upper bank bar, inner       982.94               ``VDD``
Upper bank bar, outer       986.34               ``VSS``
==========================  ===================  =========================

The regular met5 pairs lie at a pitch of 84.83 um, which is one eighth of the distance between the lower and upper bank straps, so that each regular pair lies half a pitch from them. All met5 straps are 1.6 um wide. The tables stand unrotated, and the regular straps cross their vertical met4 bars.

Building the floorplan
----------------------

Each stage is an OpenROAD script in ``flow/`` that saves its database under ``build/flow/``, and ``make`` redoes a stage only when the content of its scripts, its settings in ``flow/config.mk`` or the stage before it has changed. You can run any stage by its name.

=============  ======================================  ===========================================================
Target         Database                                Work
=============  ======================================  ===========================================================
``views``      ``build/views/``                        SRAM LEF with gate areas and the bank's met4 pin-band blockage, Liberty without the 0.04 ns limit
``synth``      ``build/orfs/results/.../1_synth.odb``  Synthesis through ORFS
``floorplan``  ``2_1_floorplan.odb``                   Outline from the measured area, tracks
``macros``     ``2_2_macros.odb``                      Banks and tables, keep-outs
``pins``       ``2_3_pins.odb``                        Pin order above
``taps``       ``2_4_taps.odb``                        Tap cells
``scan``       ``2_5_scan.odb``                        Scan flops, scan enables on ``scan_en``
``pdn``        ``2_6_pdn.odb``                         Power grid
``blockages``  ``3_1_blockages.odb``                   Soft blockages in narrow gaps
``place``      ``3_2_global.odb``                      Seeds by zone, global placement, trees of wide nets, scan chains
``legalize``   ``3_3_legal.odb``                       Detailed placement
``repair``     ``3_4_repair.odb``                      Slew, capacitance and setup repair at the slow corner
``cts``        ``build/route/4_1_cts.odb``             Clock trunks and local trees, setup and hold repair at both corners
``groute``     ``build/route/5_1_grt.odb``             Global route, slew and antenna repair, setup and hold repair
``droute``     ``build/route/5_2_route.odb``           Detailed route, ten rounds at most
``eco``        ``build/route/5_3_eco.odb``             Timing and antenna repair on the extracted routes
``final``      ``build/route/6_final.odb``             Fill cells, DEF, netlist, SPEF, SDC
``gds``        ``build/route/6_final.gds``             GDS streamed by KLayout with the kit's layer table
=============  ======================================  ===========================================================

``make check-floorplan`` holds the legalized database to the targets above, including the four scan chains, and ``make flow-early`` runs the early sign-off on it. The stages from ``cts`` on work on a copy of the repaired database under ``build/route/``, which is renewed when the repaired database's content changes.

The chains are stitched by ``flow/scan_stitch.tcl`` inside the placement stage, after global placement. Chain 0 starts with the 275 ``ctl_clk`` flops at the west end and passes into ``core_clk`` through a lockup latch (``scan_lockup_0_0``, a ``dlxtn_1`` that is transparent while ``ctl_clk`` is low). The ``core_clk`` flops are cut into four bands of equal count from north to south, and each chain runs east along the north half of its band and back west along the south half, so that both of its ends lie near the scan pins on the west edge. Every chain holds 3,223 flops. The chain order is written to ``build/flow/scan_chains.txt``, which ``make scan-sim`` reads.

The banks stand 0.34 um above a multiple of 0.46 um in x. Their rotated met4 pins are then reached by a via3 on a met4 track or half track 0.12 um inside both edges, where the via's met3 pad clears the macro's met3 blockage and its met4 pad overlaps the pin. At other offsets the router leaves spacing and overlap violations at every bank edge.
