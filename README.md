# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

<img src="runs/rubicon_sfp_route.png" alt="Routed block" width="720">

The routed frozen block (5,783.12 x 1,286.56 um die), as the final stage of the release run `rel1` drew it (the same picture, byte for byte, as run `clean_r4`): eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`). The ECO's routed picture is `runs/rubicon_sfp_eco.png` (second ECO attempt of `rel1`, not signed off).

## Status

**Signed off: the frozen block.** The release run `rel1` (record `runs/rel1.rst`) was one `make signoff` from a clean clone of 0588385 with `build/` linked to an empty folder, started at the beginning of a session. It rebuilt the frozen block from RTL to GDS in 74 minutes, with every stage's figures equal to those of run `clean_r4`, and its `signoff run` gave **SIGNOFF PASS** for `rubicon_sfp` (31 checks passed, `record` among them); every own check passed. In the same clone at 5a7af65, whose frozen flow, RTL, bench, constraints and configuration equal 0588385's, `signoff run signoff/rubicon_sfp.toml --release` gave **SIGNOFF PASS** (31 passed). The frozen block's hand-off views were built from it (`make handoff`).

**Not signed off: the kit-update ECO level**, and so **release 1.0 is not tagged**. The ECO replaces every banned instance of the frozen database (335 `dlygate4sd3_1` hold cells removed and hold redone with the banned cells as don't-use, 44 `clkinv_1` and 32 `clkbuf_1` swapped, no `mux4`). Its second attempt in `rel1` (41a63db) ended its routing stage with no slew miss, setup +0.507 ns at ss and hold +0.027 ns at ff on the flow's extraction, and a `--release` run on that database gave **SIGNOFF FAIL**: 29 checks passed (slack, clocks, frozen, IR, DRC, LVS among them) and 3 failed:

* `crossings`: the ECO's configuration had missed one synchroniser entry (`u_regs.settings_missing`) that the frozen configuration lists; mended in 124affe.
* `electrical`, `port_buffers`: 3 register-port inputs (`reg_wdata[2]`, `[5]`, `[11]`) met their flops with no buffer between, because the removed hold delay cell had been their only buffer; mended in the placement stage in 5e28193, which the ECO must be rerun from.
* `record`: the `--record` run behind the ECO's rows of `runs/signoff.csv` had left out the `frozen` check, so `eco_cells_displaced` has no row; the next `--record` run must be whole.

Neither mend has been run through sign-off yet. There is no pending row: each failure has its cause mended in committed files, and none is a limit or a tool fault.

## Targets and results

Frozen-block figures come from the `--release` run of `rel1` (`build/signoff_release/report.json`) and the own checks of its `make signoff`; they equal those of `clean_r4` to the last digit. ECO figures come from the `--release` run on the database of the second ECO attempt of `rel1` at 41a63db (`build/signoff_eco_release/report.json`), which failed on the three items above; they are of a database that is not signed off. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Earlier runs are in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `rel1` (0588385) | Kit-update ECO, `rel1` second attempt (41a63db), not signed off |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.676 ss, +3.574 tt, +4.247 ff; shift +10.733, +11.575, +11.963 ns | func +0.507 ss, +3.608 tt, +4.263 ff; shift +10.537, +11.467, +11.898 ns, on the updated kit |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.208 ss, +0.113 tt, +0.050 ff ns, both modes | +0.191 ss, +0.090 tt, +0.029 ff ns, both modes |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | +0.064 ns at ss on the updated rules (frozen database timed by the ECO's first stage) | +0.507 ns at ss, as above |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.264 ns | 0.275 ns |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | core_clk +0.264 ns at ss, +0.105 ns at ff; ctl_clk -0.015 ns at ss, +0.017 ns at ff | not run on the ECO database |
| Clock insertion (mean) | | core_clk 4.418 ss, 2.486 tt, 1.657 ns ff; ctl_clk 1.929, 1.072, 0.718 ns | core_clk 4.567 ss, 2.569 tt, 1.710 ns ff |
| Clock-pin slew at tt | at most 150 ps | 108.5 ps | 112.5 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss | no miss; but 3 input ports without a buffer (**fail**, `port_buffers`) |
| Antennas | none | 0 nets | 0 nets |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean | 0 markers, DRC clean, LVS clean |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.49% (356 buffers), own check | 0.09% (116 buffers), own check |
| Static IR drop per rail | within 3% | VDD 1.44 mV (0.080%), VSS 1.50 mV (0.083%) (estimate) | VDD 1.50 mV (0.083%), VSS 1.52 mV (0.084%) (estimate) |
| Power | | 170.0 mW on the workload at tt, of it 34.3 mW in the clock and 93.4 mW in the macros (estimate) | 171.3 mW on the workload at tt, of it 34.9 mW in the clock (estimate) |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | `frozen` check passes: ports, pins, pin order and outline as frozen; own check: macros, pins and supply wiring equal the frozen database's |
| Utilization | 45% at the first placement | 45.57% at legalization (run `fixed_outline`); 47.34% at the end | 47.36% |
| Cells | about 46,000 planned (34,000 first estimate) | 46,275 synthesized, 58,437 placed standard cells | against the frozen database 384 added, 335 removed, 76 resized, 0 moved: 58,102 of its 58,437 standard cells (99.43%) stay in place (goal: 335 displaced, at most 5,843); 58,577 placed |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | routing check passes; no wire on met5 |
| Scan | four chains, balanced within 10% | 3,225, 3,224, 3,224, 3,224 flops, one lockup latch; shift simulation passes through all four on the final netlist | shift simulation not run on the ECO database |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | not run on the ECO database |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | 16 of 16 bench items, 24 of 24 gate-level runs on the ECO database; coverage and mutants passed in the same run |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | 720; 2,175 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and in the `--release` run | SIGNOFF FAIL in the `--release` run: 29 passed; crossings, electrical (`port_buffers`) and record failed |

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6; the bench with its reference model, coverage and mutants above their bars.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist.
* The frozen block, signed off in the release run `rel1`: one `make signoff` from a clean clone rebuilt it from an empty folder and gave SIGNOFF PASS with every own check passing, and a `--release` run on it gave SIGNOFF PASS. Setup and hold at every corner in both modes, port skew 0.264 ns, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 108.5 ps at tt, hold buffers 0.49%, every gate-level run, and +0.064 ns of setup at ss with met1 to met4 capacitance raised by 10%. The same flow gave the same figures in `clean_r4` (cb14f28) and `rel1`: it repeats exactly at 8 threads.
* The hand-off views of the frozen block (`make handoff` in `rel1`'s clone; the pin table came out byte for byte as committed). Its timing models' own sessions, without the ports' driving cells, read hold of -0.090, -0.049 and -0.041 ns at ss, tt and ff, all on `pix_frame_start` into `u_input/pin_frame_start` with an ideal input edge (sign-off with the driving cell: +0.050 ns or more); the integration guide tells what the top must give that port.
* The kit update applied by script to a copy of the kit, the banned-instance check, the ECO stages and their sign-off configuration, and the hand-off targets (`make handoff`, `make handoff-eco`).
* In the ECO: every banned instance replaced and hold redone at the placement stage (116 hold buffers, 0.09%); the setup path that missed on `clean_r4`'s ECO (the vector window gate's enable behind the reset tree) closed by moving its load onto an earlier net of its repeater chain; slow pins with brackets in their names found by the split; a routing stage that ended with no slew miss, no router marker and no antenna (`rel1`, second attempt), and on its database a `--release` run in which 29 checks passed, setup and hold at every corner on the updated kit, `frozen` (0 cells moved), IR, DRC and LVS among them; its own checks passed (no banned instance, macros, pins and supply wiring as frozen, hold buffers 0.09%).

Open:

* The kit-update ECO level: not signed off. The `--release` run on the database of `rel1`'s second ECO attempt failed on `crossings`, `electrical` (`port_buffers`) and `record`; the first two are mended in committed files (124affe, 5e28193) and the third needs a whole `--record` run, but the ECO has not been rerun from its placement stage since, so no ECO database is signed off. Record: `runs/rel1.rst`.
* The slow-net split of the ECO places its buffers by straight-line geometry round the banks. In `rel1` it first put buffers on a bank's far edge (first attempt) and then 31 buffers in one spot north of bank 3 (second attempt, 25 misses and setup -0.102 ns at the first extraction), and only the repair round undid the detours. Placing each buffer halfway along the net's frozen route would make the first extraction better; not done.
* Release 1.0 is not tagged, since the ECO level is not signed off. The ECO's hand-off views were built (`make handoff-eco`, on the updated kit) but are of a database that is not signed off; their model sessions read hold of -0.136, -0.114 and -0.095 ns at ss, tt and ff on `pix_gray[7]` with an ideal input edge. The ECO's rows in `runs/signoff.csv` come from a `--record` run that left out the `frozen` check.
* The `make signoff` of `rel1` ended failed as a whole, because its ECO branch was stopped by hand after its first attempt; its frozen level and every own check passed.
* The ECO's sign-off configuration repeats the frozen one's entries (modes, macros, crossings, allowances) instead of sharing a file, which is how it missed the `settings_missing` crossing.
* A pull of the reset and scan-enable trees' buffers toward their drivers (to shorten the reset's path to the window gate's enable) stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* IR drop is computed with each supply fed over all of its met5 pins, which the floorplan makes the block's supply pins.

## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,coverage,mutants`, the reset X check in Icarus and its failing case, the flow through legalization with the scan chains, the floorplan check and its failing case, and `signoff run --early` on the legalized database |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each in `build/flow`, from the stage before; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The stages from the clock tree to GDS, in `build/route`; `groute` routes, balances the clock on the routes (saved as `5_0_grt_balanced.odb`), then adds diodes and repairs in the same session |
| `make clock-trunk-fault`, `clock-balance-fault` | Show the trunk builder and its rebalance on the global routes stopping on faulty groups |
| `make signoff` | Rebuilds everything to GDS, runs the whole `signoff run signoff/rubicon_sfp.toml`, then the project's own checks below; beside them it builds and signs off the ECO level (`make eco-signoff`, log in `build/eco_signoff.log`); it fails while any of them fails |
| `make scan-sim`, `scan-sim-fault` | Shifts a pattern through every chain of a database's netlist in Icarus, and shows it failing on a broken chain |
| `make xcheck`, `xcheck-netlist`, `xcheck-layout` (and `-fault`) | The four-state reset check in Icarus on the RTL, the synthesized netlist or a database's netlist: no handshake or framing output is unknown after reset |
| `make checks`, `checks-fault` | Hold-buffer share (under 8%), utilization as sign-off counts it, and clock arrival of the port registers against their clock's mean |
| `make handoff`, `handoff-eco` | The hand-off views (GDS, abstract LEF, netlists, SPEF and timing model at ss, tt and ff, SDC of each mode, pin list) of the frozen block from `build/route` or of the ECO from `build/eco`, in `build/handoff/`; `make pin-table` copies the pin order into the integration guide |
| `make kit-update`, `kit-update-fault` | Writes the updated kit (banned cells marked dont_use, met1 to met4 capacitance raised by 10%) under `build/kit`, printing the cells of each banned pattern, and shows it stopping on a pattern that matches nothing and on rules whose layers it cannot find |
| `make kit-eco`, `kit-eco-final`, `kit-eco-gds` | The kit-update ECO on the frozen final database, its fill and views, and its GDS, in `build/eco` |
| `make eco-signoff` | Signs off the ECO level (`signoff/rubicon_sfp_eco.toml`) and runs its own checks (`eco-checks`): no banned instance, macros, pins and supply wiring as frozen, hold-buffer share, and on the ECO database the scan shift simulation, the reset X check and the port-register clock check (timed on the updated kit), each in `build/eco_checks`. It needs the frozen final database (`make gds`); `make signoff` runs it |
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
