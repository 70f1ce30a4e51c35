# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Routed block](runs/rubicon_sfp_route.png)

The routed block of run `clean_r4` (5,783.12 x 1,286.56 um die): eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`).

## Status

The frozen block is signed off at the block's targets: **SIGNOFF PASS** for `rubicon_sfp` (31 checks passed) on the layout of the clean-clone run `clean_r4`. The kit-update ECO level is **not signed off**, and release 1.0 is not tagged.

* Frozen block, run `clean_r4`: one `make signoff` from a clean clone of cb14f28 with `build/` linked to an empty folder (record `runs/clean_r4.rst`). Its `signoff run` gave **SIGNOFF OPEN**: 30 checks passed, among them slack, clocks (port skew 0.264 ns), electrical, antenna, routing, DRC, LVS, gate-level runs, IR and power; open was `record` alone, which only a whole run with `--record` can close. Every own check passed: the scan shift through all four chains, the reset check on the RTL and the final netlist, the hold-buffer share (0.49%), utilization, and the port registers (core_clk +0.264 ns at ss against 0.380 ns). On the same layout, in the same clone, a whole run with `--record` wrote `runs/signoff.csv` (its own verdict was FAIL only because the pending row for `record` then had nothing under it), and after that row was removed a whole run at 78fb848 (run `clean_r4_final`, `build/signoff_final`) gave **SIGNOFF PASS**: 31 checks passed, `record` among them (18 of 18 figures within 2%).
* Kit-update ECO of that frozen database (record `runs/kit_eco_clean_r4.rst`), inside the same `make signoff`: all 411 banned instances replaced (335 `dlygate4sd3_1` hold cells removed, 44 `clkinv_1` and 32 `clkbuf_1` swapped, no `mux4`); after the full reroute and three repair rounds, setup missed by 0.073 ns at ss at the enable of the vector window's clock gate, 3 slew misses and 1 router marker remained, and the routing stage stopped, so there is no ECO GDS, sign-off or views. The cause lies in the ECO's split of slow nets: it puts a buffer at the centre of each far group of loads and leaves the long wire in front of that buffer (1,100 um on the reset tree's path to the gate), and the repairs timed the new nets on a placement estimate that read up to 0.85 ns better than the next extraction. On `clean_r2`'s frozen database the same ECO ended at -0.064 ns (run `kit_eco_r3`).

## Targets and results

Figures of the frozen block come from the `signoff run` of `clean_r4` (`build/signoff/report.json`) and the own checks of the same `make signoff`, all at cb14f28. ECO figures come from the flow's corner extractions of the ECO of `clean_r4` (flow's figures, not sign-off's), after its last repair round. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Earlier runs are in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `clean_r4` | Kit-update ECO of `clean_r4` |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.676 ss, +3.574 tt, +4.247 ff; shift +10.733, +11.575, +11.963 ns | -0.073 ns at ss on the updated rules (**fail**, clock-gating check of `u_vector/u_window_gate`); tt not timed |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.208 ss, +0.113 tt, +0.050 ff ns, both modes | +0.028 ns at ff |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | +0.064 ns at ss on the updated rules (frozen database timed by the ECO's first stage; -0.032 ns on `clean_r2`) |  |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.264 ns (first pass 1.253 ns, `clean_r2` 0.854 ns) | not measured |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | core_clk +0.264 ns at ss, +0.105 ns at ff; ctl_clk -0.015 ns at ss, +0.017 ns at ff | |
| Clock insertion (mean) | | core_clk 4.418 ss, 2.486 tt, 1.657 ns ff; ctl_clk 1.929, 1.072, 0.718 ns (first pass: 5.9 to 6.6 ns at ss) | |
| Clock-pin slew at tt | at most 150 ps | 108.5 ps (first pass: 1,359 ps) | not measured |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss (first pass: 706 slew pins) | 3 misses at the end (**fail**; 11 after the full reroute) |
| Antennas | none | 0 nets (first pass: 173) | 0 |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean (first pass: 148 markers) | 1 marker (**fail**, met1 spacing in `g_slice[6].u_lane`); DRC and LVS not run |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.49% (356 buffers), own check | 0.09% (116 buffers) by the flow's count after the placement stage; the end not measured |
| Static IR drop per rail | within 3% | 1.5 mV, 0.083% (estimate) | not measured |
| Power | | 170.0 mW on the workload at tt, of it 34.3 mW in the clock (estimate) | not measured |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | macros, pins and grid untouched by the stages; `[frozen]` not run |
| Utilization | 45% at the first placement | 45.57% at legalization (run `fixed_outline`); 47.34% at the end | |
| Cells | about 46,000 planned (34,000 first estimate) | 46,275 synthesized, 58,437 placed standard cells | 411 banned instances replaced; 294 new or resized cells at placement, 53 more in the repair rounds; share unmoved not measured (on `clean_r2`'s ECO: 99.40%) |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | |
| Scan | four chains, balanced within 10% | 3,225, 3,224, 3,224, 3,224 flops, one lockup latch; shift simulation passes through all four on the final netlist | |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (run `clean_r4_final` at 78fb848 on the `clean_r4` layout; the `make signoff` run itself: SIGNOFF OPEN, record alone) | not run (routing stage stopped) |

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6; the bench with its reference model, coverage and mutants above their bars.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist.
* On `clean_r4`, one clean-clone run of one commit: every sign-off check, every own check, and `runs/signoff.csv` written by a `--record` run on its layout. Setup and hold at every corner in both modes, port skew 0.264 ns, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 108.5 ps at tt, hold buffers 0.49%, every gate-level run, and +0.064 ns of setup at ss with met1 to met4 capacitance raised by 10%.
* The port-register skew of `clean_r2` (0.854 ns): the north band above the tables joins the tables' clock group (6fa8e28); the first repair round of the detailed route no longer stops on the legalizer's padding check beside diodes (73d22d3).
* The hand-off views of `clean_r4`'s frozen block (`make handoff` in its clone, 10 minutes; the pin table came out byte for byte as committed). Its timing models' own sessions, without the ports' driving cells, read hold of -0.090, -0.049 and -0.041 ns at ss, tt and ff (sign-off with the driving cells: +0.050 ns or more); those paths were not traced.
* The kit update applied by script to a copy of the kit, the banned-instance check, the ECO stages and their sign-off configuration, and the hand-off targets (`make handoff`, `make handoff-eco`); the crash of `repair_timing` in the ECO's rounds (buffer removal skipped, 733fb02).
* CI from a clean clone of 8348479 with an empty HOME passed in 1,584 s, on a machine shared with flow runs.

Open:

* The kit-update ECO level: not signed off. Its routing stage on `clean_r4`'s frozen database stopped with setup -0.073 ns at ss, 3 slew misses and 1 router marker (record `runs/kit_eco_clean_r4.rst`): the slow-net split leaves long wires in front of its region buffers, and the repairs' placement estimate of the new nets is too optimistic. No ECO GDS, sign-off, views or `runs/signoff.csv` row exist.
* Release 1.0 is not tagged, since the ECO level is not signed off.
* A pull of the reset and scan-enable trees' buffers toward their drivers (to shorten the reset's path to the window gate's enable) stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* The frozen block's figures were measured on a `make signoff` whose own overall status is failed, because its ECO level failed.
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
| `make eco-signoff` | Signs off the ECO level (`signoff/rubicon_sfp_eco.toml`) and runs its own checks (`eco-checks`): no banned instance, macros, pins and supply wiring as frozen, hold-buffer share. It needs the frozen final database (`make gds`); `make signoff` runs it |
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
