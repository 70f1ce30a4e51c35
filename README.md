# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Routed block](runs/rubicon_sfp_route.png)

The picture shows the routed block (5,741 x 1,295 um die): eight rotated banks in one row, the code table and vector store in the centre zone under the north pins and the lane and bank logic in the read channels. The met4 straps of the grid and the wiring are drawn over the cells.

## Status

The block has been taken through a first full pass to GDS and a whole sign-off run, and it is **not signed off**. The whole run (`first_signoff`) gives SIGNOFF FAIL with 22 checks passed and 9 failed: gatesim, routing, antenna, drc, lvs, slack, clocks, electrical and record. Since then the bench fault behind gatesim, the shift-mode hold misses and the bank pin access have been fixed, and the designed clock trunks have replaced the stock tree (run `trunk_route`, judged by the timing and layout checks and the project's own checks). With the trunks, the reset synchronizer is no longer clocked late, and the recovery and clock-gating misses of the first run are gone: func setup is +0.204 ns at ss and hold -0.006 ns at ff.

RTL freeze is declared on the RTL of 2f293bc, which no run has called to change. The outline that the 45% starting utilization gives is die 5,741.26 x 1,294.72 um and core 5,721.02 x 1,272.96 um (aspect 4.49:1), measured at 45.60% in the first placement with scan (cells, taps and macros over the core). From now on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (see `runs/runs.csv` and the records beside it) and the commit it was measured on. Figures on SRAM paths, and power and IR drop, rest on the macros' typical-only Liberty and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock 12.66 ns at ss, 1.60 V, 100 C, 0.38 ns setup uncertainty, 5% OCV | setup WNS >= 0 in every mode and corner | -0.860 ns (func, ss: reset synchronizer to the window clock gate of `u_vector`); recovery -0.227 ns | `first_signoff`, whole run, 0ddbc71 |
| | | +0.204 ns in func at ss (input `pix_valid` to `u_input/pin_count`); recovery and the gating check now pass; shift not finished when this was written | `trunk_route`, timing and layout checks, 95c9d4e |
| Hold, 50 ps uncertainty, at ss and ff | hold WNS >= 0 | -0.246 ns in func (`scan_in[0]`), -3.20 ns in shift (paths into D pins, since excepted) | `first_signoff`, 0ddbc71 |
| | | -0.006 ns in func at ff (input `vec_data[12]` to `u_vector/pin_data[12]`) | `trunk_route`, 95c9d4e |
| Port registers near their clock's mean arrival | within 0.5 ns (sign-off's bar with macros) | core_clk 1.685 ns at ss (stock tree) | `first_signoff` |
| | | own check: core_clk 0.739 ns, ctl_clk 0.561 ns at ss | `trunk_route` |
| Input 5.1 ns, output 5.7 ns, register port 25 ns | budgets as specified | held by the SDC; `sdc` check passed | `first_signoff` |
| Hold buffers | under 8% of standard-cell area | 0.35% (256 buffers), own check | `trunk_route`, 95c9d4e |
| Line of 640 pixels, drain included | at most 720 cycles | 720 | bench `+test=workload`, `first_signoff` |
| Output line latency | at most 4 line times + 32 cycles (2,912) | 2,175 | bench `+test=workload`, `first_signoff` |
| Starting utilization | 45% | 45.60% at legalization with the chains stitched (sign-off's count) | `scan_stitch`, 675c5eb |
| Outline | aspect 4.5:1 | die 5,741.26 x 1,294.72 um, core 5,721.02 x 1,272.96 um (4.49:1) | `scan_stitch` |
| Utilization at the end | | 47.65% (own check, sign-off's count) | `trunk_route` |
| Cells | about 34,000 planned | 46,106 synthesized (46,096 standard cells and the ten macros) with the flow's mapping at `LANES` 6 (the plan counted generic gates); 63,778 standard cells at the end, with clock, repair and hold buffers and diodes, taps and fill not counted | `first_signoff`, `trunk_route` |
| Signals on met1 to met4, met5 power only | no signal above met4 | held by the floorplan check and the `routing` check's layer item | `trunk_route` |
| Static IR drop per rail | within 3% | 0.12% on VDD and VSS (estimate; fed over the 17 met5 pin shapes of each net) | `first_signoff` |
| Power | | 169 mW on the workload at ss (estimate, SRAMs at 6 and 2 mW) | `first_signoff` |
| Antennas | none | 163 nets | `first_signoff` |
| | | 25 nets, worst ratio 574 against 400 | `trunk_route` |
| Router markers, DRC, LVS | clean | 547 markers, 448 DRC (m4.1, m4.2 at bank edges), 2 LVS shorts | `first_signoff` |
| | | 290 router markers; DRC and LVS had not ended when this was written | `trunk_route` |
| Bench on the netlists from random starts | every run passes | 0 of 22 (bench fault), then 22 of 22 after the bench fix | `first_signoff`; `gatesim` again on the same database with the bench of 00c1af1 |
| Coverage | 90% of lines and branches | 100% and 100% (4 points excluded with a reason) | `first_signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `first_signoff` |
| Scan | four chains, balanced within 10% | 4 x 3,223 flops, one lockup latch; shift simulation passes through all four chains of the final netlist | `trunk_route`, own `scan-sim` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus) | own `xcheck`, `xcheck-layout` on `trunk_route` |


## Closed and open

Closed:

* Specification, interface and review table, with the second review's four cases fixed in the specification and the RTL.
* Murphi models of the bank pipeline and its messages (`make model`).
* The whole RTL at full size with `LANES` at 6, the bench with its reference model, coverage of 100% of lines and branches, and mutants at 26 of 30 (19 of 20 in control logic). Coverage runs in CI.
* Scan: four chains of 3,223 flops stitched by location, one lockup latch where chain 0 passes from `ctl_clk` to `core_clk`, no chain ending on a synchronizer's early stage, and a shift simulation through every chain of the final netlist.
* The designed clock trunks with local trees from their taps and the SRAM clock pins on the local trees. Hold buffers are 0.35% of the cell area.
* The flow to GDS with a database after each stage (`cts`, `groute`, `droute`, `eco`, `final`, `gds`), the antenna repair ahead of timing repair at global route, and a scripted ECO stage on the routed database that times on extracted SPEF.
* A whole `signoff run` in both modes at the slow, typical and fast corners, and the project's own checks in `make signoff`: scan shift simulation, reset X check in Icarus, hold-buffer share, utilization and port-register clocks, each seen to fail on a bad input.
* CI from a clean clone of 99bf4eb with an empty HOME took 991 s and passed.

Open:

* Not signed off. The items below stand in `signoff/pending` with their figures.
* Timing on `trunk_route` in func: hold -0.006 ns at ff on inputs of `u_vector`. Shift mode was not finished when this was written. The synchronized core reset still crosses about 3 mm of buffer tree, which left only 1.93 ns of recovery slack at ss.
* Pin access at the rotated banks: the bank offset took the router's markers from 600 to 145, but wrong-way met4 jogs beside the banks remain, and the antenna round of the ECO adds markers around its diodes (290 at the end). DRC width markers on met4 at the bank edges come from the same access.
* In `trunk_route` the sign-off's shift-mode timing sessions were still running after 37 minutes, with the earlier `-through` form of the D-pin hold exception; the present form (D pins by register clock) has been timed only in the early run, so its cost in a whole run is not known.
* 25 nets still break the antenna ratio after the ECO stage's antenna round.
* The trunks balance their groups with `clkdlybuf4s` delay cells, which the kit update bans.
* `flow/clock_trunk.tcl` was changed after the routed run (chain heads of `clkbuf_16` ahead of the delay cells, direct taps, column hubs), and that version has been taken only to global route on the earlier placement, where the core_clk port registers again lie up to 0.685 ns from the mean at ss: two centre branches in the channel between bank 3 and the code table route at about four times their estimated load. The trunks are balanced on placement estimates at the slow corner only.
* 260 of the 275 `ctl_clk` flops are placed near the code table (x 1,725 to 2,386 um) and not in the west zone that the floorplan gives the register port, so the `ctl_clk` trunk runs 2.3 mm.
* IR drop is computed with each supply fed over all of its met5 pins, which shows little. The bumps of the chip are not known to the block.
* The cell count (46,106 synthesized) is above the plan's 34,000, which counted generic gates.
* `runs/signoff.csv` has no row yet, so the `record` check fails until a passing layout is recorded.


## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,coverage,mutants`, the reset X check in Icarus and its failing case, the flow through legalization with the scan chains, the floorplan check and its failing case, and `signoff run --early` on the legalized database |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each in `build/flow`, from the stage before; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The stages from the clock tree to GDS, in `build/route` |
| `make signoff` | Rebuilds everything to GDS, runs the whole `signoff run signoff/rubicon_sfp.toml`, then the project's own checks below; it fails while any of them fails |
| `make scan-sim`, `scan-sim-fault` | Shifts a pattern through every chain of a database's netlist in Icarus, and shows it failing on a broken chain |
| `make xcheck`, `xcheck-netlist`, `xcheck-layout` (and `-fault`) | The four-state reset check in Icarus on the RTL, the synthesized netlist or a database's netlist: no handshake or framing output is unknown after reset |
| `make checks`, `checks-fault` | Hold-buffer share (under 8%), utilization as sign-off counts it, and clock arrival of the port registers against their clock's mean |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before the first run.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, formats, pipeline, memories, clocks and resets, floorplan, budgets |
| `doc/interface.rst` | Ports, registers, handshakes, outcomes where requests meet, resets |
| `doc/units.rst` | Interfaces between the RTL units |
| `doc/model_checking.rst` | The Murphi models and what they found |
| `doc/testbench.rst` | Bench runs and what each covers |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/integration.rst` | Outline, zones, pin order and hand-off notes |
