# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

<img src="runs/rubicon_sfp_route.png" alt="Routed block" width="720">

The routed frozen block (5,783.12 x 1,286.56 um die), as the final stage of the release run `rel4` drew it: eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The picture draws the supply grid under the signal wires, so its met5 straps do not show. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`). The ECO's routed picture is `runs/rubicon_sfp_eco.png` (run `rel4`).

## Status

**Signed off: the frozen block and the kit-update ECO, release 1.2 (tag `v1.2` on commit a9442d3), with the supply fed at the strap ends.** In the design, release 1.2 changes only the supply grid of release 1.1 (tag `v1.1`). The chip can feed the block's met5 straps only at their west and east ends, since met5 is the kit's top metal, and sign-off's IR check now feeds each net there (`signoff/rubicon_sfp.feeds.toml`). The straps are 6.4 um wide, four times release 1.1's, and reach the die edges. The width is derived in the specification (Supply grid), and the grid was judged first on release 1.1's layout (record `runs/grid_swap.rst`).

The release run `rel4` (record `runs/rel4.rst`) was one `make signoff` from a clean clone of db0d3f0, with `build/` linked to an empty folder, started at the beginning of a session. It rebuilt the frozen block from RTL to GDS and the ECO on it and ended with no failure:

* Frozen level `rubicon_sfp`: **SIGNOFF PASS** (31 checks passed), and every own check passed (scan shift through all four chains, reset check on the RTL and the final netlist, hold buffers, utilization, port registers, strap feeds, strap-end currents).
* ECO level `rubicon_sfp-eco`, on the updated kit: **SIGNOFF PASS** (32 checks passed), and every own check passed (no banned instance, macros, pins and supply wiring as frozen, hold buffers, strap feeds, strap-end currents, and on the ECO database the scan shift, the reset check and the port registers).

Then, at cd4cb04, `signoff run signoff/rubicon_sfp.toml --release` gave **SIGNOFF PASS** and `signoff run signoff/rubicon_sfp_eco.toml --release` gave **SIGNOFF PASS**, both on `rel4`'s databases. The hand-off views of both levels were built from the same databases (`make handoff`, `make handoff-eco`).

On a replaced machine of the same kind, run `rel4_repeat` (record `runs/rel4_repeat.rst`) repeated `make signoff` from a clean clone of 94e6e5e in 2 h 44 min: SIGNOFF PASS at both levels, every own check passed, and both final DEFs have `rel4`'s MD5 sums.

Releases 1.0 (tag `v1.0`, c3caddd, run `rel2`) and 1.1 (tag `v1.1`, b70ad1b, run `rel3`) stay as they were: their tags point at commits that release 1.2 did not change, and their figures are in their records under `runs/`. Neither was rebuilt for release 1.2. There is no pending row and no waived check. What stays open is listed under Closed and open below.

## Targets and results

Figures come from the `--release` runs of `rel4` at cd4cb04 (`build/signoff_release/report.json` for the frozen block, `build/signoff_eco_release/report.json` for the ECO) and from the own checks of `rel4`'s `make signoff`. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Release 1.1's figures are in `runs/rel3.rst`, and earlier runs in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `rel4` | Kit-update ECO on the updated kit, `rel4` |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.628 ss, +3.575 tt, +4.247 ff; shift +10.726, +11.571, +11.961 ns | func +0.589 ss, +3.599 tt, +4.254 ff; shift +10.520, +11.457, +11.891 ns |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.209 ss, +0.114 tt, +0.051 ff ns, both modes | func +0.254 ss, shift +0.301 ss; +0.088 tt, +0.026 ff ns, both modes |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | +0.009 ns at ss on the updated rules (frozen database timed by the ECO's first stage; +0.064 ns in release 1.1) | +0.589 ns at ss, as above |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.265 ns | 0.268 ns |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | core_clk +0.265 ns at ss, +0.105 ns at ff; ctl_clk within 0.017 ns | core_clk +0.268 ns at ss, +0.107 ns at ff; ctl_clk within 0.016 ns (updated kit) |
| Clock skew over all registers (sign-off's `clock_skew_ns`) | | 1.278 ns at ss | 1.321 ns at ss |
| Clock insertion (mean) | | core_clk 4.437 ss, 2.496 tt, 1.662 ns ff; ctl_clk 1.932, 1.074, 0.719 ns | core_clk 4.588 ss, 2.582 tt, 1.718 ns ff; ctl_clk 1.972, 1.097, 0.732 ns |
| Clock-pin slew at tt | at most 150 ps | 108.8 ps | 113.1 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss | no miss; every input port buffered |
| Antennas | none | 0 nets | 0 nets |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean | 0 markers, DRC clean, LVS clean |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.49% (356 buffers), own check | 0.11% (138 buffers, 62 of them the `buf_2` cells that replaced port-side delay cells), own check |
| Static IR drop per rail, each net fed at the two ends of its met5 straps | within 3% (aim: 1.5%) | VDD 18.2 mV (1.01%), VSS 17.4 mV (0.97%) (estimate) | VDD 18.3 mV (1.02%), VSS 17.6 mV (0.98%) (estimate) |
| Strap-end current, own check | within a 6.4 um met5 strap (65.1 mA) and a via4 array three cuts wide (29.9 mA) | largest 4.41 mA (east end of the `VDD` strap over the lower bank bar, y = 306.0 um), 94.5 mA a net in all | largest 4.44 mA (the same strap end), 95.2 mA a net in all |
| Power | | 170.0 mW on the workload at tt, of it 34.3 mW in the clock and 93.4 mW in the macros (estimate) | 171.4 mW on the workload at tt, of it 35.0 mW in the clock and 93.4 mW in the macros (estimate) |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | `frozen` check passes: ports, pins, pin order and outline as frozen; own check: macros, pins and supply wiring equal the frozen database's |
| Utilization | 45% at the first placement | 45.57% at legalization (run `fixed_outline`); 47.34% at the end | 47.36% |
| Cells | about 46,000 planned (34,000 first estimate) | 46,275 synthesized, 58,439 placed standard cells | against the frozen database 337 added, 273 removed, 138 resized, 3 moved (and 88 antenna diodes added): 58,163 of its 58,439 standard cells (99.53%) keep their place (goal: 276 displaced, at most 5,843); 58,591 placed |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | routing check passes; no wire on met5 |
| Scan | four chains, balanced within 10% | 3,225, 3,224, 3,224, 3,224 flops, one lockup latch; shift simulation passes through all four on the final netlist | shift simulation passes through all four on the ECO's netlist |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the ECO's netlist |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | 16 of 16 bench items, 24 of 24 gate-level runs on the ECO database; coverage and mutants passed in the same run |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | 720; 2,175 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and in the `--release` run | SIGNOFF PASS in `make signoff`; SIGNOFF PASS in the `--release` run |

Sign-off's `clock_skew_ns` is the largest spread between the earliest and the latest clock pin of one clock, in any mode and corner; it has no limit. It comes from `core_clk` at ss, whose clock pins arrive between 3.971 and 5.248 ns in the frozen block (0.691 ns apart at tt and 0.426 ns at ff; `ctl_clk` within 0.045 ns at every corner, sign-off's timing tables of `rel4`): the tree spreads its group means by 0.298 ns (run `clean_r4`), and the local trees add the rest. Paths inside the block are timed with each pin's own arrival, so the spread is in the setup and hold slack above. The port registers, whose arrivals the chip's budgets see, lie within 0.265 ns of their clock's mean (the port-skew rows).

Against release 1.1 (`rel3`), the wider straps change the frozen block's extraction, not its wires: up to the detailed route every stage printed the same figures, but the 6.4 um straps lie over more of the met3 and met4 wires, so the wire capacitance at ss rises by 1.9 pF (0.28%). The worst setup path, the synchronized core reset into the enable of `u_vector/u_window_gate`, loses 0.048 ns (+0.628 against +0.676 ns), and with met1 to met4 capacitance raised by 10% the frozen database keeps +0.009 ns at ss (+0.064 ns in release 1.1). The ECO repairs that path as before: +0.589 ns at ss (+0.595 ns), with hold +0.026 ns at ff (+0.031 ns). Record `runs/rel4.rst` has the comparison.

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6; the bench with its reference model, coverage and mutants above their bars.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist and of the ECO's.
* The frozen block, signed off in the release runs `rel2` and `rel3` and, with the new grid, `rel4`: setup and hold at every corner in both modes, port skew 0.265 ns, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 108.8 ps at tt, hold buffers 0.49%, every gate-level run, and +0.009 ns of setup at ss with met1 to met4 capacitance raised by 10%. The same flow gave the same figures in `clean_r4` (cb14f28), `rel1`, `rel2` and, on a new machine, `rel3`, and release 1.2's flow gave `rel4`'s final DEFs byte for byte on a replaced machine in `rel4_repeat`: it repeats exactly at 8 threads.
* The two sign-off configurations take their shared entries (modes, macros, crossings, allowances, coverage exclusion, fault) from one included file, `signoff/rubicon_sfp.common.toml`, so that an entry cannot be missing from one level only; both passed `--release` with it in `rel3` and `rel4`.
* The kit update applied by script to a copy of the kit (banned cells marked don't-use so that the frozen database can still be timed, met1 to met4 capacitance raised by 10%), and the banned-instance check, seen failing on the frozen database.
* The kit-update ECO, signed off on the updated kit in `rel2`, `rel3` and `rel4`: the frozen database's 335 `dlygate4sd3_1` hold cells taken out (273 removed, 62 that touch a port turned into `buf_2`) and hold redone with every banned cell don't-use; 44 `clkinv_1` swapped to `inv_1` and 32 `clkbuf_1` to `buf_1`; no `mux4`, no clock pad. Setup +0.589 ns and hold +0.026 ns at the worst corners in `rel4`, 99.53% of the frozen standard cells in place, macros, pins and supply wiring as frozen.
* The supply grid fed at the strap ends (release 1.2): met5 straps 6.4 um wide, widened away from the other strap of each pair with the 1.8 um gap kept, reaching the die's west and east edges; sign-off's IR check fed at the 66 strap ends at both levels (`signoff/rubicon_sfp.feeds.toml`, compared with each final database by `make check-strap-feeds`, seen failing on release 1.1's feeds and on a short piece cut off from the straps); the strap-end currents rated by `make check-strap-currents` (seen failing on a case over the via4 rating); drop 1.01% on VDD frozen and 1.02% in the ECO (`rel4`), against 2.98% and 3.002% with release 1.1's 1.6 um straps fed the same way (run `strap_ends`). The whole-strap feed of releases 1.0 and 1.1 (0.08%) is withdrawn, and so is `make ir-strap-ends`.
* The hand-off views of both levels (`make handoff`, `make handoff-eco` on `rel4`'s databases, as on `rel2`'s and `rel3`'s before; the frozen pin table, now with one row a supply strap, equals the committed one byte for byte, and the abstract gives every strap as a met5 pin rectangle). The timing models' own sessions, without the ports' driving cells, read hold of -0.094, -0.049 and -0.041 ns (frozen) and -0.054, -0.026 and -0.025 ns (ECO) at ss, tt and ff, on `pix_frame_start` into `u_input/pin_frame_start` with an ideal input edge (sign-off, with the ports' driving cells, reads no hold miss: worst hold +0.051 ns frozen, +0.026 ns ECO); the integration guide tells what the top must give that port.

Open:

* The slow-net split of the ECO places its buffers by straight-line geometry round the banks. In `rel2` and `rel3` its first extraction read 26 slew misses, and 15 in `rel4`, and only the repair round that follows cleared them (records `runs/rel2.rst`, `runs/rel4.rst`; in `rel1`'s second attempt 31 buffers had clustered north of bank 3). Placing each buffer halfway along the net's frozen route would make the first extraction better; not done.
* The ECO's routing stage routes every signal net afresh on the frozen global routes, not only the nets whose pins changed or moved, as asked. Of the 54,705 frozen signal nets whose pins the ECO left alone, 21,044 (38.47%) come out with different wires (`make eco-rerouted` on `rel4`'s databases; 21,081 of 54,690 in `rel3`): macros, pins, supply wiring and 99.53% of the cells stay, but the signal metal changes on every layer. Rerouting only the changed nets, with the frozen wires kept, left 3,529 router markers in run `kit_eco_reroute`, which is why the stage routes everything; a second trial of it on `rel3`'s database (`make kit-eco KIT_ECO_REROUTE=changed`, record `runs/kit_eco_local_trial.rst`) left 8,715 markers, mostly shorts between nets that had both kept their frozen wires, and was stopped as not converging. Holding the untouched nets as special wires in a scratch session and splicing the changed nets' routes back is not tried.
* A pull of the reset and scan-enable trees' buffers toward their drivers (to shorten the reset's path to the window gate's enable) stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* With the 6.4 um straps, the frozen block keeps only +0.009 ns of setup at ss with met1 to met4 capacitance raised by 10% (+0.064 ns in release 1.1), on the synchronized reset's path into the enable of `u_vector/u_window_gate`. The ECO repairs it (+0.589 ns), but a larger rise would leave the frozen database failing until the ECO runs; the reset tree's buffers were not moved to win the margin back.
* The pin order is proposed to the neighbours; no agreement on it has been recorded.

## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,coverage,mutants`, the reset X check in Icarus and its failing case, the flow through legalization with the scan chains, the floorplan check and its failing case, `signoff run --early` on the legalized database, the strap feeds against the pdn stage's database with their failing cases, and the strap-end current check's cases |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each in `build/flow`, from the stage before; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The stages from the clock tree to GDS, in `build/route`; `groute` routes, balances the clock on the routes (saved as `5_0_grt_balanced.odb`), then adds diodes and repairs in the same session |
| `make clock-trunk-fault`, `clock-balance-fault` | Show the trunk builder and its rebalance on the global routes stopping on faulty groups |
| `make signoff` | Rebuilds everything to GDS, runs the whole `signoff run signoff/rubicon_sfp.toml`, then the project's own checks below; beside them it builds and signs off the ECO level (`make eco-signoff`, log in `build/eco_signoff.log`); it fails while any of them fails |
| `make scan-sim`, `scan-sim-fault` | Shifts a pattern through every chain of a database's netlist in Icarus, and shows it failing on a broken chain |
| `make xcheck`, `xcheck-netlist`, `xcheck-layout` (and `-fault`) | The four-state reset check in Icarus on the RTL, the synthesized netlist or a database's netlist: no handshake or framing output is unknown after reset |
| `make checks`, `checks-fault` | Hold-buffer share (under 8%), utilization as sign-off counts it, and clock arrival of the port registers against their clock's mean; `make signoff` also runs `check-strap-feeds` and `check-strap-currents` on each level |
| `make handoff`, `handoff-eco` | The hand-off views (GDS, abstract LEF, netlists, SPEF and timing model at ss, tt and ff, SDC of each mode, pin list) of the frozen block from `build/route` or of the ECO from `build/eco`, in `build/handoff/`; `make pin-table` copies the pin order into the integration guide |
| `make strap-feeds`, `check-strap-feeds`, `check-strap-feeds-fault` | Writes the strap-end feed points of sign-off's IR check (`signoff/rubicon_sfp.feeds.toml`) from a database's met5 straps; compares the committed file with a database (the final one in `make signoff`, the pdn stage's in CI) and checks that every shorter met5 piece is joined through met4 to a fed strap; shows the comparison failing on release 1.1's feeds and on a piece cut off |
| `make check-strap-currents`, `check-strap-currents-fault`, `supply-table` | Rates the current of every strap end, from sign-off's `ir/NET.current.csv`, against a 6.4 um met5 strap and a via4 array three cuts wide, and shows it failing on a case over its rating; `supply-table` copies both levels' currents into the integration guide |
| `make grid-swap` | Lays the current supply grid on a finished database in place of its own (`build/grid_swap`), for judging a grid change on a routed layout |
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
