# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Routed block](runs/rubicon_sfp_route.png)

The picture shows the routed block (5,741 x 1,295 um die): eight rotated banks in one row, the code table and vector store in the centre zone under the north pins and the lane and bank logic in the read channels. The met4 straps of the grid and the wiring are drawn over the cells.

## Status

The block is **not signed off**. The latest whole run is `make signoff` on a clean clone of b7dd93a (run `clean_signoff`, 3 h 30 min of wall time): SIGNOFF FAIL with 22 checks passed, LVS clean apart from its stale pending row (since removed), DRC down to one marker, setup met with +1.375 ns at ss, and seven checks open: slack (hold), clocks, electrical, routing, antenna, drc and record. Changes made since then have not been through a whole run. They hold the control-clock flops in the west zone, block met4 in the pin band of the rotated banks (0 router markers instead of 145 on the same global route), repair slew after the antenna diodes, balance the clock trunks again on the global routes with clock buffers only, and make the ECO stage reroute a pin that loses access instead of dropping the ECO.

RTL freeze is declared on the RTL of 2f293bc, which no run has called to change. The outline that the 45% starting utilization gives is die 5,741.26 x 1,294.72 um and core 5,721.02 x 1,272.96 um (aspect 4.49:1), measured at 45.60% in the first placement with scan (cells, taps and macros over the core). From now on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (see `runs/runs.csv` and the records beside it) and the commit it was measured on. Figures on SRAM paths, and power and IR drop, rest on the macros' typical-only Liberty and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock 12.66 ns at ss, 1.60 V, 100 C, 0.38 ns setup uncertainty, 5% OCV | setup WNS >= 0 in every mode and corner | +1.375 ns in func at ss (+3.984 tt, +4.514 ff); +11.133 ns in shift at ss | `clean_signoff`, b7dd93a |
| Hold, 50 ps uncertainty, at ss and ff | hold WNS >= 0 | -0.353 ns at ss, -0.206 ns at ff in both modes: a ctl_clk scan path into `u_regs/write_data_in[8]`, whose clock pin has 1.36 ns of slew | `clean_signoff`, b7dd93a |
| Port registers near their clock's mean arrival | within 0.5 ns (sign-off's bar with macros) | core_clk 1.253 ns at ss | `clean_signoff`, b7dd93a |
| | | own check: core_clk +0.828 ns at ss, +0.392 ns at ff; ctl_clk +0.717 ns at ss (limits 0.38 and 0.5 ns) | `clean_signoff`, b7dd93a |
| | | own check on the global routes of the new trunk builder: core_clk +0.085 ns at ss, -0.160 ns at ff; ctl_clk -0.071 ns | balance trial, 64335cc (not routed in detail) |
| Clock-pin slew at tt | at most 150 ps | 1,359 ps at `u_regs/write_data_in[8]`, 29 pins over | `clean_signoff`, b7dd93a |
| | | 142.9 ps on the global routes of the new trunk builder | balance trial, 64335cc |
| Input 5.1 ns, output 5.7 ns, register port 25 ns | budgets as specified | held by the SDC; `sdc` and `constrained` checks passed | `clean_signoff` |
| Hold buffers | under 8% of standard-cell area | 0.21% (151 buffers), own check | `clean_signoff`, b7dd93a |
| Line of 640 pixels, drain included | at most 720 cycles | 720 | bench `+test=workload`, `clean_signoff` |
| Output line latency | at most 4 line times + 32 cycles (2,912) | 2,175 | bench `+test=workload`, `clean_signoff` |
| Starting utilization | 45% | 45.60% at legalization with the chains stitched (sign-off's count) | `scan_stitch`, 675c5eb |
| Outline | aspect 4.5:1 | die 5,741.26 x 1,294.72 um, core 5,721.02 x 1,272.96 um (4.49:1) | `scan_stitch` |
| Utilization at the end | | 47.58% (own check, sign-off's count) | `clean_signoff` |
| Cells | about 34,000 planned | 46,106 synthesized (46,096 standard cells and the ten macros) with the flow's mapping at `LANES` 6 (the plan counted generic gates); 61,619 standard cells at the end, with clock, repair and hold buffers and diodes, taps and fill not counted | `clean_signoff` |
| Signals on met1 to met4, met5 power only | no signal above met4 | held by the floorplan check and the `routing` check's layer item | `clean_signoff` |
| Slew and capacitance | Liberty's and 1.0 ns | 706 slew pins at ss, worst 3.48 ns at the code table's `din0[17]`, on nets loaded with antenna diodes after repair; 5 capacitance pins | `clean_signoff`, b7dd93a |
| Static IR drop per rail | within 3% | 0.118% (2.13 mV; estimate, fed over the met5 pin shapes of each net) | `clean_signoff` |
| Power | | 174 mW on the workload at ss (estimate, 93 mW of it in the macros at 6 and 2 mW each plus Liberty) | `clean_signoff` |
| Antennas | none | 173 nets (the ECO stage stopped on DRT-1231 and kept the routed database) | `clean_signoff`, b7dd93a |
| Router markers | none | 148 met4 spacing markers at the bank edges | `clean_signoff`, b7dd93a |
| | | 0 after ten rounds on the same kind of global route with the blocked pin band | `bank_band` trial, e385d0f |
| DRC | clean | 1 m4.2 marker at the west edge of bank 5 (448 on the first pass) | `clean_signoff`, b7dd93a |
| LVS | clean | clean (the check failed only on its stale pending row) | `clean_signoff`, b7dd93a |
| Bench on the netlists from random starts | every run passes | 22 of 22 | `clean_signoff` |
| Coverage | 90% of lines and branches | 100% and 100% (4 points excluded with a reason) | `clean_signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 86.7% (26 of 30) and 95% in control (19 of 20) | `clean_signoff` |
| Scan | four chains, balanced within 10% | 4 x 3,223 flops, one lockup latch; shift simulation passes through all four chains of the final netlist | `clean_signoff`, own `scan-sim` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus) | `clean_signoff`, own `xcheck`, `xcheck-layout` |
| `make signoff` wall time | | 3 h 30 min 36 s from a clean clone, on a shared machine | `clean_signoff`, b7dd93a |

## Closed and open

Closed:

* Specification, interface and review table, with the second review's four cases fixed in the specification and the RTL.
* Murphi models of the bank pipeline and its messages (`make model`).
* The whole RTL at full size with `LANES` at 6, the bench with its reference model, coverage of 100% of lines and branches, and mutants. Coverage runs in CI.
* Scan: four chains of 3,223 flops stitched by location, one lockup latch where chain 0 passes from `ctl_clk` to `core_clk`, no chain ending on a synchronizer's early stage, and a shift simulation through every chain of the final netlist.
* The designed clock trunks with local trees from their taps and the SRAM clock pins on the local trees.
* The flow to GDS with a database after each stage (`cts`, `groute`, `droute`, `eco`, `final`, `gds`) and a scripted ECO stage on the routed database that times on extracted SPEF.
* `make signoff` from a clean checkout: the whole `signoff run` in both modes at the slow, typical and fast corners, and the project's own checks (scan shift simulation, reset X check in Icarus, hold-buffer share, utilization and port-register clocks), each seen to fail on a bad input.
* LVS clean, and DRC down to one marker, on the clean-checkout run.
* CI from a clean clone of 206a78d with an empty HOME took 903 s and passed (later commits change records, documents and the global-route hold margin only).

Open:

* Not signed off. The misses stand in `signoff/pending` with their figures from `clean_signoff`.
* The changes after b7dd93a (control flops in the west zone, blocked pin band, slew repair after the diodes, hold margins of 0.1 ns at global route and in the ECO, the reworked trunk builder and its rebalance on the global routes, the ECO's reroute on DRT-1231) have not been through a whole run together. The trunk builder's own whole global-route stage stopped on congestion (GRT-0232) in an incremental reroute after `repair_design` before those reroutes were allowed to report congestion; where the congestion lies is not known. Its pad chains are up to 22 clock buffers long.
* In run `west_control` (west-zone placement, earlier trunks), the ECO's incremental route after 172 new cells and three rerouted reset nets ended with 966 router markers, met1 and met2 shorts between new cells and their neighbours among them. The ECO stage therefore still degrades routing when it has much to repair. A hold margin of 0.2 ns at global route, meant to leave it little, put 4,981 endpoints under repair and was set back to 0.1 ns.
* The same run left a cluster of about 60 met1 and met2 markers in the north band of read channel 1 (`g_slice[2].u_lane`, x 1,730 to 1,760 um).
* The route with the blocked pin band left 197 nets over the antenna ratio before any ECO, the extra ones at bank input pins reached through met3 from met4 runs away from the bank.
* The balancing is done at the slow corner; the heavily padded groups near the root are about 0.2 ns early at the fast corner.
* IR drop is computed with each supply fed over all of its met5 pins, which the floorplan makes the block's supply pins.
* `runs/signoff.csv` has no row yet, so the `record` check fails until a passing layout is recorded.
* The cell count (46,106 synthesized) is above the plan's 34,000, which counted generic gates.


## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,coverage,mutants`, the reset X check in Icarus and its failing case, the flow through legalization with the scan chains, the floorplan check and its failing case, and `signoff run --early` on the legalized database |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each in `build/flow`, from the stage before; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The stages from the clock tree to GDS, in `build/route` |
| `make clock-trunk-fault`, `clock-balance-fault` | Show the trunk builder and its rebalance on the global routes stopping on faulty groups |
| `make signoff` | Rebuilds everything to GDS, runs the whole `signoff run signoff/rubicon_sfp.toml`, then the project's own checks below; it fails while any of them fails |
| `make scan-sim`, `scan-sim-fault` | Shifts a pattern through every chain of a database's netlist in Icarus, and shows it failing on a broken chain |
| `make xcheck`, `xcheck-netlist`, `xcheck-layout` (and `-fault`) | The four-state reset check in Icarus on the RTL, the synthesized netlist or a database's netlist: no handshake or framing output is unknown after reset |
| `make checks`, `checks-fault` | Hold-buffer share (under 8%), utilization as sign-off counts it, and clock arrival of the port registers against their clock's mean |
| `make handoff`, `handoff-eco` | The hand-off views (GDS, abstract LEF, netlists, SPEF and timing model at ss, tt and ff, SDC of each mode, pin list) of the frozen block from `build/route` or of the ECO from `build/eco`, in `build/handoff/`; `make pin-table` copies the pin order into the integration guide |
| `make kit-update`, `kit-update-fault` | Writes the updated kit (banned cells marked dont_use, met1 to met4 capacitance raised by 10%) under `build/kit`, printing the cells of each banned pattern, and shows it stopping on a pattern that matches nothing and on rules whose layers it cannot find |
| `make kit-eco`, `kit-eco-final`, `kit-eco-gds` | The kit-update ECO on the frozen final database, its fill and views, and its GDS, in `build/eco` |
| `make eco-signoff` | Signs off the ECO level (`signoff/rubicon_sfp_eco.toml`) and runs its own checks (`eco-checks`): no banned instance, macros, pins and supply wiring as frozen, hold-buffer share. Run it after `make signoff`, which builds the frozen database |
| `make check-banned`, `check-banned-fault`, `check-fixed`, `check-fixed-fault` | No banned instance in a database, seen failing on the frozen one; macros, pins, outline and supply wiring equal to the frozen database's, seen failing on a moved macro |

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
| `doc/integration.rst` | Integration guide: outline, pins and budgets, supplies, clocks, scan, views and their figures |
