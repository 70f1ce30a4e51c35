# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Routed block](runs/rubicon_sfp_route.png)

The routed block of run `clean_r2` (5,783.12 x 1,286.56 um die): eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`).

## Status

The block is **not signed off**, and release 1.0 is not tagged.

* Frozen block, run `clean_r2`: `make signoff` from a clean clone of 29278bc, restarted at the ECO stage at 4b1b5c5 in the same clone after that stage's fix (record `runs/clean_r2.rst`). `signoff run` gave **SIGNOFF FAIL**: 29 checks passed, among them slack, electrical, antenna, routing, DRC, LVS, gate-level runs, IR and power; the `clocks` check failed on one input register 0.854 ns after the `core_clk` mean at ss (0.5 ns allowed); `record` is open. The own port-register check failed on that register and seven more (up to +0.472 ns against 0.380 ns); the scan shift, reset and hold-buffer checks passed. The cause is one leaf group's local tree (see Open); with commit 6fa8e28 the own check passes after the detailed route (+0.266 ns at ss, main build).
* Kit-update ECO on that frozen database, run `kit_eco_regions` (`make kit-eco-final` in a second checkout of bb0bceb, record `runs/kit_eco_regions.rst`): the ECO that `make signoff` of `clean_r2` started was stopped in its routing stage to free the cores. The ECO replaced all 417 banned instances, rerouted every signal net with 0 router markers and 0 antennas, and after one repair round had no slew, capacitance or fanout miss, but setup at ss was -0.182 ns at one clock gate's enable, and `repair_timing` stopped with signal 11 on it. No ECO database, GDS or ECO sign-off exists: the ECO level is open.

## Targets and results

Figures of the frozen block come from the `signoff run` of `clean_r2` (`build/signoff/report.json`) and the own checks of the same `make signoff`, with the flow at 29278bc and the ECO stage onwards at 4b1b5c5. ECO figures come from the corner extractions of the ECO's routing stage in run `kit_eco_regions` (flow's figures, not sign-off's), after its first repair round. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Earlier runs are in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `clean_r2` | Kit-update ECO |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.545 ss, +3.637 tt, +4.288 ff; shift +10.489, +11.418, +11.860 ns | -0.182 ns at ss on the updated rules (**fail**, clock-gating check of `u_vector/u_window_gate`); tt not timed |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.237 ss, +0.112 tt, +0.064 ff ns, both modes | +0.034 ns at ff |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | -0.032 ns at ss on the updated rules (frozen database timed by the ECO's first stage); no margin |  |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | core_clk 0.854 ns at ss (**fail**, `u_input/pin_gray[1]`) | not measured |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | core_clk +0.854 ns at ss, 8 registers over (**fail**); +0.293 ns at ff; ctl_clk 0.041 ns | |
| Clock insertion (mean) | | core_clk 4.424 ss, 2.488 tt, 1.661 ns ff; ctl_clk 1.915, 1.063, 0.712 ns (first pass: 5.9 to 6.6 ns at ss) | |
| Clock-pin slew at tt | at most 150 ps | 104.8 ps (first pass: 1,359 ps) | not measured |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss (first pass: 706 slew pins) | no miss at ss and ff after one repair round (17 after the reroute; 47 on run `kit_eco_reroute`) |
| Antennas | none | 0 nets (first pass: 173) | 0 |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean (first pass: 148 markers) | 0 markers; DRC and LVS not run |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.50% (362 buffers), own check | 0.11% (140 buffers) after the placement stage, by the flow's count; the end not measured |
| Static IR drop per rail | within 3% | 1.344 mV, 0.075% (estimate) | not measured |
| Power | | 170.1 mW on the workload at tt, of it 34.3 mW in the clock (estimate) | not measured |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | kept (`[frozen]` outline) |
| Utilization | 45% at the first placement | 45.57% at legalization (run `fixed_outline`); 47.34% at the end | |
| Cells | about 46,000 planned (34,000 first estimate) | 46,275 synthesized, 58,550 placed standard cells | banned: 340 `dlygate4sd3_1` hold cells removed, 44 `clkinv_1` and 33 `clkbuf_1` swapped; 300 new or resized cells at placement, 101 split buffers, 15 more in the repair round |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | |
| Scan | four chains, balanced within 10% | 3,225, 3,224, 3,224, 3,224 flops, one lockup latch; shift simulation passes through all four on the final netlist | |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (clocks) | not run (routing stage stopped) |

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6; the bench with its reference model, coverage and mutants above their bars.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist.
* On `clean_r2`: setup and hold at every corner in both modes, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 104.8 ps at tt, hold buffers 0.50%, every gate-level run.
* The bank row lies 1.29 um into a global-routing cell (record `bank_phase`), which removed the detours of the bank tops' pin nets; the gap between the tables is blocked (record `clean_r1`); the ECO stage acts only on what sign-off would fail.
* The kit update applied by script to a copy of the kit, the banned-instance check, the ECO stages and their sign-off configuration, and the hand-off targets (`make handoff`, `make handoff-eco`).
* CI from a clean clone of 9082914 with an empty HOME passed in 1,133 s, on a machine shared with flow runs.

Open:

* Not signed off: port-register skew at ss. All eight late port registers hang on the local tree of the leaf group `centre_west_1`, in the column between bank 3 and the code table, whose sinks reached from below y = 780 um up to the north band; its first buffer stood 150 um above most of them. Commit 6fa8e28 moves the north-band sinks into the tables' group. On the same placement in the main build (not a clean clone), after the detailed route, the own check passes: core_clk +0.266 ns at ss, +0.106 ns at ff, the eight registers at +0.089 to +0.197 ns. That build's detailed-route stage then stopped in its first repair round on the legalizer's padding check of two tie cells at bank 2 (DPL-0033), a fault not seen on `clean_r2` and not yet traced, so no sign-off has run on that layout.
* The frozen level is not one clean-clone run of one commit: its ECO stage onwards ran at 4b1b5c5 after that stage's fix.
* Setup on the updated rules has no margin at ss (-0.032 ns on the frozen database).
* The kit-update ECO (run `kit_eco_regions`): setup -0.182 ns at ss at the clock-gating check of `u_vector/u_window_gate`, on the core reset's fanout tree (10.4 ns of path, one ECO split buffer of 0.897 ns on it, the gate clocked 1.58 ns before the launching synchronizer), and a crash (signal 11) of `repair_timing` on that endpoint; no ECO GDS, sign-off or views.
* `runs/signoff.csv` is written only by a run with `--record` on a passing layout, so the `record` check stays open.
* The hand-off views of the frozen block of `clean_r2` were built (`make handoff`, 14 minutes) and the pin table regenerated from it, unchanged; the timing models' own sessions read hold slack of -0.021 to -0.026 ns at the three corners with the ports' driving cells removed; at ss that is `pix_frame_start` into the late port register `u_input/pin_frame_start` (-0.026 ns with an ideal input edge), the other corners were not traced. No ECO views exist yet.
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
