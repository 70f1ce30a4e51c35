# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

<img src="runs/rubicon_sfp_route.png" alt="Routed block" width="720">

The routed frozen block (5,783.12 x 1,286.56 um die), as the final stage of the release run `rel3` drew it (the same picture, byte for byte, as runs `clean_r4`, `rel1` and `rel2`): eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`). The ECO's routed picture is `runs/rubicon_sfp_eco.png` (release runs `rel2` and `rel3`, byte for byte).

## Status

**Signed off: the frozen block and the kit-update ECO, release 1.0 (tag `v1.0`), repeated as release 1.1 (tag `v1.1`).** The release run `rel3` (record `runs/rel3.rst`) was one `make signoff` from a clean clone of c3caddd, the commit of release 1.0, on a new machine, with `build/` linked to an empty folder, started at the beginning of a session. It rebuilt the frozen block from RTL to GDS in 67 minutes and the ECO on it, every stage with the figures of the release run `rel2` (record `runs/rel2.rst`) and both layout pictures equal to the committed ones byte for byte, and it ended with no failure:

* Frozen level `rubicon_sfp`: **SIGNOFF PASS** (31 checks passed), and every own check passed (scan shift through all four chains, reset check on the RTL and the final netlist, hold buffers, utilization, port registers).
* ECO level `rubicon_sfp-eco`, on the updated kit: **SIGNOFF PASS** (32 checks passed), and every own check passed (no banned instance, macros, pins and supply wiring as frozen, hold buffers, and on the ECO database the scan shift, the reset check and the port registers).

Then, at f144d4d, whose flows, RTL, bench and constraints equal c3caddd's and whose two sign-off configurations take their shared entries from one included file: `signoff run signoff/rubicon_sfp.toml --release` gave **SIGNOFF PASS** (31 passed), and `signoff run signoff/rubicon_sfp_eco.toml --release` gave **SIGNOFF PASS** (32 passed), both on `rel3`'s databases. The hand-off views of both levels were built from the same databases (`make handoff`, `make handoff-eco`).

After the tag `v1.1` (b70ad1b), 9f26f62 added a trial option to the ECO's scripts (`KIT_ECO_REROUTE`, see Closed and open); with its default the ECO's stages are the released ones: `make kit-eco-gds` at 946e21c on a copy of `rel3`'s frozen database (03:13 to 04:33) wrote a final DEF and a picture equal to `rel3`'s byte for byte (record `runs/rel3.rst`). Its sign-off was not run again.

There is no pending row and no waived check. What stays open is listed under Closed and open below: the ECO's routing stage routes every signal net afresh, not only the changed ones, and the supply fed only at the strap ends would take the whole 3% of IR drop.

## Targets and results

Figures come from the `--release` runs of `rel3` at f144d4d (`build/signoff_release/report.json` for the frozen block, `build/signoff_eco_release/report.json` for the ECO, in the clone that reads `rel3`'s databases) and from the own checks of `rel3`'s `make signoff`. Every figure equals that of `rel2` to the last digit, and the frozen ones those of `clean_r4` and `rel1` too. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Earlier runs are in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `rel3` | Kit-update ECO on the updated kit, `rel3` |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.676 ss, +3.574 tt, +4.247 ff; shift +10.733, +11.575, +11.963 ns | func +0.595 ss, +3.617 tt, +4.264 ff; shift +10.547, +11.474, +11.900 ns |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.208 ss, +0.113 tt, +0.050 ff ns, both modes | func +0.253 ss, shift +0.256 ss; +0.090 tt, +0.031 ff ns, both modes |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | +0.064 ns at ss on the updated rules (frozen database timed by the ECO's first stage) | +0.595 ns at ss, as above |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.264 ns | 0.263 ns |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | core_clk +0.264 ns at ss, +0.105 ns at ff; ctl_clk within 0.017 ns | core_clk +0.263 ns at ss, +0.107 ns at ff; ctl_clk within 0.018 ns (updated kit) |
| Clock insertion (mean) | | core_clk 4.418 ss, 2.486 tt, 1.657 ns ff; ctl_clk 1.929, 1.072, 0.718 ns | core_clk 4.568 ss, 2.570 tt, 1.711 ns ff; ctl_clk 1.968, 1.095, 0.732 ns |
| Clock-pin slew at tt | at most 150 ps | 108.5 ps | 113.7 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss | no miss; every input port buffered |
| Antennas | none | 0 nets | 0 nets |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean | 0 markers, DRC clean, LVS clean |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.49% (356 buffers), own check | 0.11% (138 buffers, 62 of them the `buf_2` cells that replaced port-side delay cells), own check |
| Static IR drop per rail | within 3% | VDD 1.44 mV (0.080%), VSS 1.50 mV (0.083%) (estimate) | VDD 1.51 mV (0.084%), VSS 1.52 mV (0.084%) (estimate) |
| Static IR drop with the supply fed only at the strap ends (for integration, not sign-off) | | VDD 53.7 mV (2.98%), VSS 51.8 mV (2.88%) (estimate, run `strap_ends`) | VDD 54.0 mV (3.002%, over 3%), VSS 52.1 mV (2.90%) (estimate, run `strap_ends`) |
| Power | | 170.0 mW on the workload at tt, of it 34.3 mW in the clock and 93.4 mW in the macros (estimate) | 171.3 mW on the workload at tt, of it 34.9 mW in the clock and 93.4 mW in the macros (estimate) |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | `frozen` check passes: ports, pins, pin order and outline as frozen; own check: macros, pins and supply wiring equal the frozen database's |
| Utilization | 45% at the first placement | 45.57% at legalization (run `fixed_outline`); 47.34% at the end | 47.36% |
| Cells | about 46,000 planned (34,000 first estimate) | 46,275 synthesized, 58,437 placed standard cells | against the frozen database 341 added, 273 removed, 138 resized, 3 moved (and 96 antenna diodes added): 58,161 of its 58,437 standard cells (99.53%) keep their place (goal: 276 displaced, at most 5,843); 58,601 placed |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | routing check passes; no wire on met5 |
| Scan | four chains, balanced within 10% | 3,225, 3,224, 3,224, 3,224 flops, one lockup latch; shift simulation passes through all four on the final netlist | shift simulation passes through all four on the ECO's netlist |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the ECO's netlist |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | 16 of 16 bench items, 24 of 24 gate-level runs on the ECO database; coverage and mutants passed in the same run |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | 720; 2,175 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and in the `--release` run | SIGNOFF PASS in `make signoff`; SIGNOFF PASS in the `--release` run |

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6; the bench with its reference model, coverage and mutants above their bars.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist and of the ECO's.
* The frozen block, signed off in the release runs `rel2` and `rel3`: setup and hold at every corner in both modes, port skew 0.264 ns, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 108.5 ps at tt, hold buffers 0.49%, every gate-level run, and +0.064 ns of setup at ss with met1 to met4 capacitance raised by 10%. The same flow gave the same figures in `clean_r4` (cb14f28), `rel1`, `rel2` and, on a new machine, `rel3`: it repeats exactly at 8 threads.
* The two sign-off configurations take their shared entries (modes, macros, crossings, allowances, coverage exclusion, fault) from one included file, `signoff/rubicon_sfp.common.toml`, so that an entry cannot be missing from one level only; both passed `--release` with it in `rel3`.
* The kit update applied by script to a copy of the kit (banned cells marked don't-use so that the frozen database can still be timed, met1 to met4 capacitance raised by 10%), and the banned-instance check, seen failing on the frozen database.
* The kit-update ECO, signed off on the updated kit in `rel2` and `rel3`: the frozen database's 335 `dlygate4sd3_1` hold cells taken out (273 removed, 62 that touch a port turned into `buf_2`) and hold redone with every banned cell don't-use; 44 `clkinv_1` swapped to `inv_1` and 32 `clkbuf_1` to `buf_1`; no `mux4`, no clock pad. Setup +0.595 ns and hold +0.031 ns at the worst corners, 99.53% of the frozen standard cells in place, macros, pins and supply wiring as frozen.
* The hand-off views of both levels (`make handoff`, `make handoff-eco` on `rel2`'s and on `rel3`'s databases; the frozen pin table equals the committed one byte for byte). The timing models' own sessions, without the ports' driving cells, read hold of -0.090, -0.049 and -0.041 ns (frozen) and -0.073, -0.024 and -0.034 ns (ECO) at ss, tt and ff, on `pix_frame_start` into `u_input/pin_frame_start` with an ideal input edge (sign-off, with the ports' driving cells, reads no hold miss: worst hold +0.050 ns frozen, +0.031 ns ECO); the integration guide tells what the top must give that port.

Open:

* The slow-net split of the ECO places its buffers by straight-line geometry round the banks. In `rel2` its first extraction read 26 slew misses and only the repair round that follows cleared them (record `runs/rel2.rst`; in `rel1`'s second attempt 31 buffers had clustered north of bank 3). Placing each buffer halfway along the net's frozen route would make the first extraction better; not done.
* The ECO's routing stage routes every signal net afresh on the frozen global routes, not only the nets whose pins changed or moved, as asked. Of the 54,690 frozen signal nets whose pins the ECO left alone, 21,081 (38.55%) come out with different wires (`make eco-rerouted` on `rel3`'s databases, record `runs/rel3.rst`): macros, pins, supply wiring and 99.53% of the cells stay, but the signal metal changes on every layer. Rerouting only the changed nets, with the frozen wires kept, left 3,529 router markers in run `kit_eco_reroute`, which is why the stage routes everything; a second trial of it on `rel3`'s database (`make kit-eco KIT_ECO_REROUTE=changed`, record `runs/kit_eco_local_trial.rst`) left 8,715 markers, mostly shorts between nets that had both kept their frozen wires, and was stopped as not converging. Holding the untouched nets as special wires in a scratch session and splicing the changed nets' routes back is not tried.
* A pull of the reset and scan-enable trees' buffers toward their drivers (to shorten the reset's path to the window gate's enable) stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* Sign-off computes IR drop with each supply fed along the whole length of its met5 straps, the block's supply pins, as the plan counts the block's share from its pins down. Fed only at the two ends of the straps (`make ir-strap-ends`, run `strap_ends`), the drop is 53.7 mV (2.98%) on VDD in the frozen block and 54.0 mV (3.002%) in the ECO, at bank 4: the 5.76 mm straps alone would take the whole 3%. The integration guide asks the chip to lay met5 along the straps; the block's own straps were not widened.
* The pin order is proposed to the neighbours; no agreement on it has been recorded.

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
| `make ir-strap-ends`, `ir-strap-ends-eco` | Sign-off's power and IR checks on a configuration that `scripts/write_strap_feeds.tcl` generates from the final database: the level's own, with each supply fed only at the two ends of its full-width met5 straps. A figure for chip integration, not part of sign-off; it fails where the drop exceeds 3% |
| `make eco-rerouted` | Compares the signal wiring of the frozen and the ECO's final DEF and counts the nets with changed pins and the untouched nets whose wires changed |
| `make kit-update`, `kit-update-fault` | Writes the updated kit (banned cells marked dont_use, met1 to met4 capacitance raised by 10%) under `build/kit`, printing the cells of each banned pattern, and shows it stopping on a pattern that matches nothing and on rules whose layers it cannot find |
| `make kit-eco`, `kit-eco-final`, `kit-eco-gds` | The kit-update ECO on the frozen final database, its fill and views, and its GDS, in `build/eco`; `KIT_ECO_REROUTE=changed` keeps the untouched nets' frozen wires (a trial that does not converge, see Closed and open) |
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
