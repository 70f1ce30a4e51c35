# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

<img src="runs/rubicon_sfp_route.png" alt="Routed block" width="720">

The routed frozen block (5,783.12 x 1,286.56 um die), as the final stage of the release run `rel6` drew it: eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The picture draws the supply grid under the signal wires, so its met5 straps do not show. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`). The ECO's routed picture is `runs/rubicon_sfp_eco.png` (run `rel5`).

## Status

**Release 1.3 (not yet tagged): the frozen block rebuilt with the core repairs and the full drive-1 clock-cell ban and signed off with every own check; its kit-update ECO not yet signed off.** Five faults of the core are mended in the RTL (db1d263): an early frame start that hung the block while the frame waited between lines, a `TABLE_DATA` write lost at a core reset, frames paired with the next frame's vectors after a core reset, and a commit taken by the wrong frame on either side of the frame opening. The interface description (Frames after a core reset, Registers) says what the block does now, and each mend has a bench phase that fails on the RTL before it (record `runs/core_repairs.rst`). The kit update now also bans `lpflow_clkbufkapwr_1` and `lpflow_clkinvkapwr_1`, and the clock tree stage sets the flow's own dont-use list (every `lpflow` cell) again after the local trees. The global-route stage sets the clock taps twice (record `runs/retap.rst`) and balances the groups in up to six passes after each tap setting (a7655db, record `runs/reroute_passes.rst`), which brought the port registers inside the own 0.38 ns window.

The release run `rel6` (record `runs/rel6.rst`) was one `make signoff` from a clean clone of a7655db, with `build/` linked to an empty folder, started 35 minutes into the session. It rebuilt the frozen block from RTL to GDS:

* Frozen level `rubicon_sfp`: **SIGNOFF PASS** in `make signoff` (31 checks passed, `record` among them), and again with `signoff run --release` at a20c1a9 on the same databases (31 passed); every own check passed: scan shift through all four chains, reset check on the RTL and the final netlist, hold buffers, utilization, the port registers (`core_clk` at most +0.311 ns from the mean at ss, where 0.38 ns is allowed; +0.447 ns in `rel5`), no `lpflow` cell, strap feeds and strap-end currents.

* ECO level `rubicon_sfp-eco`: **not signed off on `rel6`.** The ECO's routing stage, which routes every signal net afresh, kept one router marker: a met1 short between the lane net `g_slice[2].u_lane/_2077_` and the VSS rail beside a frozen cell's pin, where the frozen block routes the same connection on met2. Routing that net afresh, and in a second try (532b758, taken back by 654c59f) the 22 other nets of the cells within 5 um of it too, left the short in place, so the ECO has no final database and no sign-off. The last signed-off ECO is `rel5`'s, built on `rel5`'s frozen block (SIGNOFF PASS at e1aa0a1, own port-register check failing at +0.483 ns); its figures stand in the table below. Record `runs/rel6.rst`.

Run `rel5` (record `runs/rel5.rst`) built release 1.3 first, from c5c2207: SIGNOFF PASS at both levels, with the own port-register check failing at +0.447 ns (frozen) and +0.483 ns (ECO). Releases 1.0 (tag `v1.0`, c3caddd, run `rel2`), 1.1 (tag `v1.1`, b70ad1b, run `rel3`) and 1.2 (tag `v1.2`, a9442d3, run `rel4`) stay as they were at their tags, with their figures in their records under `runs/`. What stays open is listed under Closed and open below.

## Targets and results

Figures of the frozen block come from the whole sign-off run of `make signoff` in `rel6` at a7655db (`build/signoff/report.json`) and from its own checks. Figures of the ECO are those of `rel5`, from its whole sign-off run at e1aa0a1 (`build/signoff_eco_final/report.json` of `rel5`) on `rel5`'s frozen block, since the ECO of `rel6` did not finish its routing stage. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Release 1.2's figures are in `runs/rel4.rst`, the first build of release 1.3 in `runs/rel5.rst`, and earlier runs in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `rel6` | Kit-update ECO on the updated kit, `rel5` (on `rel5`'s frozen block) |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.610 ss, +3.703 tt, +4.355 ff; shift +10.200, +11.284, +11.774 ns | func +0.665 ss, +3.553 tt, +4.236 ff; shift +10.130, +11.253, +11.755 ns |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | func +0.278 ss, shift +0.405 ss; +0.153 tt, +0.055 ff ns, both modes | func +0.280 ss, shift +0.312 ss; +0.112 tt, +0.052 ff ns, both modes |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | +0.165 ns at ss on the updated rules (frozen database timed by the ECO's first stage; +0.244 ns in `rel5`) | +0.665 ns at ss, as above |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.311 ns (`u_regs/table_write_data[8]`) | 0.483 ns (`u_input/pin_gray[5]`) |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | passes: core_clk +0.311 ns at ss, 0 registers over 0.38 ns (`u_input/pin_gray[5]` +0.265 ns); +0.131 ns at ff; ctl_clk within 0.021 ns | **fails**: core_clk +0.483 ns at ss, 8 registers over 0.38 ns; +0.149 ns at ff; ctl_clk within 0.020 ns (updated kit) |
| Clock skew over all registers (sign-off's `clock_skew_ns`) | | 0.938 ns at ss | 1.189 ns at ss |
| Clock insertion (mean) | | core_clk 4.489 ss, 2.524 tt, 1.681 ns ff; ctl_clk 1.925, 1.069, 0.716 ns | core_clk 4.436 ss, 2.499 tt, 1.662 ns ff; ctl_clk 1.956, 1.086, 0.727 ns |
| Clock-pin slew at tt | at most 150 ps | 105.9 ps | 108.2 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss | no miss; every input port buffered |
| Antennas | none | 0 nets | 0 nets |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean | 0 markers, DRC clean, LVS clean |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.44% (318 buffers), own check | 0.09% (121 buffers, 65 of them `buf_2`, with the 60 that replaced port-side delay cells), own check |
| Static IR drop per rail, each net fed at the two ends of its met5 straps | within 3% (aim: 1.5%) | VDD 18.2 mV (1.01%), VSS 17.4 mV (0.97%) (estimate) | VDD 18.3 mV (1.02%), VSS 17.5 mV (0.97%) (estimate) |
| Strap-end current, own check | within a 6.4 um met5 strap (65.1 mA) and a via4 array three cuts wide (29.9 mA) | largest 4.40 mA (east end of the `VDD` strap over the lower bank bar, y = 306.0 um), 94.4 mA a net in all | largest 4.43 mA (the same strap end), 95.0 mA a net in all |
| Power | | 169.8 mW on the workload at tt, of it 34.0 mW in the clock and 93.4 mW in the macros (estimate) | 171.0 mW on the workload at tt, of it 34.5 mW in the clock and 93.4 mW in the macros (estimate) |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | `frozen` check passes: ports, pins, pin order and outline as frozen; own check: macros, pins and supply wiring equal the frozen database's |
| Utilization | 45% at the first placement | 45.61% at legalization (CI); 47.42% at the end | 47.42% |
| Cells | about 46,000 planned (34,000 first estimate) | 46,049 synthesized, 58,447 placed standard cells | against the frozen database 296 added, 226 removed, 140 resized, 0 moved: 58,079 of its 58,305 standard cells (99.61%) keep their place (sign-off's `eco_cells_displaced` 226, at most 5,843); 58,375 placed |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | routing check passes; no wire on met5 |
| Drive-1 clock cells and the flow's dont-use cells | no banned instance after the kit update | no `lpflow` cell (own check `check-dont-use`) | no instance of the full ban, `lpflow_clkbufkapwr_1` and `lpflow_clkinvkapwr_1` included, and no `lpflow` cell (own checks `check-banned`, `check-dont-use`) |
| Scan | four chains, balanced within 10% | 3,228, 3,228, 3,228, 3,227 flops, one lockup latch; shift simulation passes through all four on the final netlist | shift simulation passes through all four on the ECO's netlist |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the ECO's netlist |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 95% | 16 of 16 bench items, 24 of 24 gate-level runs on the ECO database; coverage and mutants passed in the same run |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | 720; 2,175 |
| Sign-off verdict | SIGNOFF PASS and every own check | SIGNOFF PASS in `make signoff` at a7655db (31 passed, `record` among them); every own check passes | SIGNOFF PASS at e1aa0a1 with `--record` (31 passed); own port-register check fails |

Sign-off's `clock_skew_ns` is the largest spread between the earliest and the latest clock pin of one clock, in any mode and corner; it has no limit. It comes from `core_clk` at ss. Paths inside the block are timed with each pin's own arrival, so the spread is in the setup and hold slack above. The port registers, whose arrivals the chip's budgets see, lie within 0.311 ns of their clock's mean at ss in the frozen block of `rel6`, inside the own check's 0.38 ns and sign-off's 0.5 ns.

Against `rel5`, the frozen block of `rel6` has the same RTL, placement and clock tree stage; only the balancing on the global routes differs. Its group means lie 0.167 ns apart on the global routes (0.340 ns), the mean `core_clk` arrival at ss rose from 4.277 to 4.489 ns, and the port registers of the pixel input and of the drain credit moved from +0.447 to +0.265 ns. Setup at ss fell from +0.684 to +0.610 ns (and from +0.244 to +0.165 ns with met1 to met4 capacitance raised by 10%), hold at ff from +0.062 to +0.055 ns, and `clock_skew_ns` from 1.150 to 0.938 ns. Record `runs/rel6.rst` has the comparison.

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6 and the core repairs of release 1.3; the bench with its reference model, coverage and mutants above their bars.
* The core repairs (db1d263): a frame start offered between lines after line 0 is taken at once and ends the frame, so a frame that waits for a row or a drain no longer hangs; the code table's port 0 comes from registers without reset and the macro takes a write at the edge that raises the acknowledge; both inputs count their frame starts through a core reset and drop the frames that either had started before it; a frame start taken while `pix_ready` is high fixes its commit at that transfer; a frame start at the pins opens its frame only after the 80-cycle gap of the line before. Each has a bench phase that fails on 0036079 (record `runs/core_repairs.rst`), and the interface description states the behaviour.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist and of the ECO's.
* The frozen block of `rel6`: SIGNOFF PASS with `record`, setup +0.610 ns and hold +0.055 ns at the worst corners, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 105.9 ps at tt, hold buffers 0.44%, every gate-level run, +0.165 ns of setup at ss with met1 to met4 capacitance raised by 10%, and the port registers within 0.311 ns of their clock's mean at ss, inside the own check's 0.38 ns. Releases 1.0 to 1.2 were signed off in `rel2`, `rel3` and `rel4`, and `rel4_repeat` gave `rel4`'s final DEFs byte for byte on a replaced machine: the flow repeats exactly at 8 threads.
* The two sign-off configurations take their shared entries (modes, macros, crossings, allowances, coverage exclusion, fault) from one included file, `signoff/rubicon_sfp.common.toml`, so that an entry cannot be missing from one level only.
* The kit update applied by script to a copy of the kit (banned cells marked don't-use so that the frozen database can still be timed, met1 to met4 capacitance raised by 10%), with `lpflow_clkbufkapwr_1` and `lpflow_clkinvkapwr_1` in the ban since release 1.3, and the banned-instance check, seen failing on the frozen database. The clock tree stage keeps every `lpflow` cell dont-use, and `make check-dont-use` holds both final databases to it.
* The kit-update ECO of `rel5` on the updated kit: the frozen database's 286 `dlygate4sd3_1` hold cells taken out (226 removed, 60 that touch a port turned into `buf_2`) and hold redone with every banned cell don't-use; 31 `clkinv_1` swapped to `inv_1` and 49 `clkbuf_1` to `buf_1`; no `mux4`, no clock pad, no `lpflow` cell. Setup +0.665 ns and hold +0.045 ns after its routing stage, 58,079 of the 58,305 frozen standard cells (99.61%) in place, macros, pins and supply wiring as frozen.
* The supply grid fed at the strap ends (release 1.2): met5 straps 6.4 um wide, reaching the die's west and east edges; sign-off's IR check fed at the 66 strap ends at both levels (`signoff/rubicon_sfp.feeds.toml`, compared with each final database by `make check-strap-feeds`, seen failing on release 1.1's feeds and on a short piece cut off from the straps); the strap-end currents rated by `make check-strap-currents` (seen failing on a case over the via4 rating); drop 1.01% on VDD in the frozen block of `rel5`.
* The hand-off views of the frozen block of `rel6` (`make handoff`) and of `rel5`'s ECO (`make handoff-eco`). The frozen pin table equals the committed one byte for byte. The frozen timing models' own sessions, without the ports' driving cells, read hold of +0.125, +0.015 and -0.010 ns at ss, tt and ff (-0.096, -0.097 and -0.085 ns in `rel5`), on `pix_gray[7]` into `u_input/pin_gray[7]` with an ideal input edge (sign-off, with the ports' driving cells, reads no hold miss); the integration guide tells what the top must give the pixel input.

Open:

* The ECO level of `rel6` is not signed off: its routing stage leaves one met1 short between `g_slice[2].u_lane/_2077_` and the VSS rail (see Status), which neither routing the net afresh, nor routing its neighbours afresh, nor another rip-up seed (`-or_seed 7`, scratch session) cleared. Keeping the frozen wires of that net, whose pins the ECO leaves alone, or the router's pin-access options are not tried yet; with a fix in the ECO's routing stage the ECO must be rebuilt from its placement stage on `rel6`'s frozen block and signed off. On `rel5`'s ECO, the own port-register check failed at +0.483 ns (8 registers over 0.38 ns).
* The clock balancing works on the global routes' estimate, which errs by region: on the extracted routes of `rel6` the leaf groups' means spread 0.490 ns at ss and 0.153 ns at ff, against the specification's budget of 0.15 ns, the east half arriving earlier than the estimate put it (record `runs/reroute_passes.rst`). The port registers pass their window, but a balancing on extracted routes is not tried.
* The table port takes a core reset only at clock edges, but a reset asserted inside a flip-flop's setup window at the edge that starts a table access can still leave the select and the port registers' enable metastable for that edge, as for any asynchronous reset assertion. No synchronizer of the reset's assertion was added for it.
* The frame counts that pair the two inputs after a core reset are cleared only while both resets are asserted. After such a reset with the sources still running, the first frame start at each input is paired, which is right only if both sources start a new frame. The counts are two bits wide, enough for the leads that the interface allows (the vector input up to two frames ahead, the pixel input one).
* The bench's weaknesses around the new phases are listed on the testbench page (Known weaknesses): the early frame start's deadline is the bench's own, the table-write sweep reaches the edge of the write at one point, and only leads of one frame are tested at a core reset.
* The slow-net split of the ECO places its buffers by straight-line geometry round the banks. Its first extraction read 3 slew misses in `rel5` (15 in `rel4`), and the repair round that follows cleared them (record `runs/rel5.rst`). Placing each buffer halfway along the net's frozen route would make the first extraction better; not done.
* The ECO's routing stage routes every signal net afresh on the frozen global routes, not only the nets whose pins changed or moved, as asked. Of the 54,496 frozen signal nets whose pins the ECO left alone, 19,944 (36.60%) come out with different wires (`make eco-rerouted` on `rel5`'s databases; 21,044 of 54,705 in `rel4`): macros, pins, supply wiring and 99.61% of the cells stay, but the signal metal changes on every layer. Rerouting only the changed nets, with the frozen wires kept, left 3,529 router markers in run `kit_eco_reroute` and 8,715 in a second trial (record `runs/kit_eco_local_trial.rst`), which is why the stage routes everything. Holding the untouched nets as special wires in a scratch session and splicing the changed nets' routes back is not tried.
* A pull of the reset and scan-enable trees' buffers toward their drivers stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* The detailed route took 80 minutes in `rel6` (112 in `rel5`, 44 in `rel4`), most of it in antenna rounds of the router after each repair round.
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
| `make check-banned`, `check-banned-fault`, `check-fixed`, `check-fixed-fault` | No instance of the kit update's ban in a database, seen failing on the frozen one; macros, pins, outline and supply wiring equal to the frozen database's, seen failing on a moved macro |
| `make check-dont-use` | No instance of the flow's own dont-use cells (every `lpflow` cell) in a database: the frozen final one in `make signoff`, the ECO's with the kit's ban added in `eco-checks` |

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
