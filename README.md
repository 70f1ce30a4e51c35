# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

<img src="runs/rubicon_sfp_route.png" alt="Routed block" width="720">

The routed frozen block (5,783.12 x 1,286.56 um die), as the final stage of the release run `rel7` drew it: eight rotated banks in one row, 3.4 um below the core's centre, the code table and vector store in the centre zone under the north pins with the gap between them kept free of cells, and the lane and bank logic in the read channels. The picture draws the supply grid under the signal wires, so its met5 straps do not show. The placed picture is `runs/rubicon_sfp_placed.png` (run `fixed_outline`). The ECO's routed picture is `runs/rubicon_sfp_eco.png` (run `rel7`).

## Status

**Release 1.4 (tag `v1.4`): the frozen block and its kit-update ECO rebuilt with the input-stage mends and signed off at both levels with every own check.** Release 1.4 carries the core repairs of release 1.3 (db1d263, never tagged, since its ECO was not signed off) and three more mends of the input stage (0b89fdf): stray pixels that a source holds before an early frame start no longer hang a frame that waits for a row the vector unit can no longer take, the frame counts that pair the inputs after a core reset are four bits and read by their sign, so that the pixel input two frames ahead is paired right, and a frame start in the cycle after the first frame start after a reset keeps its frame flag. The interface description (Pixel input, Vector input, Frames after a core reset) says what the block does now, and each mend has bench cases that fail on the RTL before it (f6590a5). The detailed-route stage now splits slow nets by load regions and gives a slow clock leaf a copy of its driver (75fbe8b), and the ECO's routing stage gives the nets of a marker that stands after two fresh routings their frozen wires (abc4487).

The release run `rel7` (record `runs/rel7.rst`) was `make signoff` from a clean clone of 0b89fdf, with `build/` linked to an empty folder, started 5 minutes into the session. Its first pass failed sign-off's `electrical` and `clocks` checks on six pins. The checkout was fast-forwarded to 75fbe8b, which changes only the detailed-route stage and the ECO's routing stage, and the run went on from the detailed-route stage with the earlier stages' databases, whose inputs are the same at both commits.

* Frozen level `rubicon_sfp`: **SIGNOFF PASS** in a whole `signoff run --record` at 75fbe8b (30 passed, `record` writing the new rows), and with `signoff run --release` at 9a8e0a8 on the same databases (31 passed, `record` among them); every own check passed: scan shift through all four chains, reset check on the RTL and the final netlist, hold buffers, utilization, the port registers (`core_clk` at most +0.286 ns from the mean at ss, where 0.38 ns is allowed), no `lpflow` cell, strap feeds and strap-end currents.

* ECO level `rubicon_sfp-eco`: **SIGNOFF PASS** in a whole `signoff run --record` at 75fbe8b on the ECO built from that frozen block (31 passed, `record` writing the new rows), and with `signoff run --release` at 9a8e0a8 (32 passed); every own check passed: no banned instance, macros, pins and supply wiring as frozen, hold buffers 0.10%, and on the ECO database the scan shift, the reset check, the port registers (`core_clk` at most +0.250 ns from the mean at ss on the updated kit), strap feeds and strap-end currents. Its routing stage routed every signal net afresh with no router marker, so the frozen-wire step of abc4487 was not needed.

Runs `rel5` and `rel6` (records `runs/rel5.rst`, `runs/rel6.rst`) built release 1.3, which was never tagged: SIGNOFF PASS on both frozen blocks and on `rel5`'s ECO, while `rel6`'s ECO stopped on one router marker. Releases 1.0 (tag `v1.0`, c3caddd, run `rel2`), 1.1 (tag `v1.1`, b70ad1b, run `rel3`) and 1.2 (tag `v1.2`, a9442d3, run `rel4`) stay as they were at their tags, with their figures in their records under `runs/`. What stays open is listed under Closed and open below.

## Targets and results

Figures of the frozen block come from the whole sign-off run with `--record` in `rel7` at 75fbe8b (`build/signoff/report.json`) and from its own checks. Figures of the ECO come from its whole sign-off run with `--record` in `rel7` at 75fbe8b (`build/signoff_eco/report.json`) and from its own checks. Figures on SRAM paths, power and IR drop rest on the macros' typical-only Liberty and are estimates. Release 1.2's figures are in `runs/rel4.rst`, release 1.3's in `runs/rel5.rst` and `runs/rel6.rst`, and earlier runs in `runs/runs.csv` and the records beside it.

| Target | Required | Frozen block, `rel7` | Kit-update ECO on the updated kit, `rel7` |
|---|---|---|---|
| Setup, 12.66 ns at ss with 0.38 ns uncertainty and 5% OCV | WNS >= 0 in both modes at ss, tt, ff | func +0.239 ss, +3.530 tt, +4.227 ff; shift +10.620, +11.520, +11.920 ns | func +0.646 ss, +3.574 tt, +4.244 ff; shift +10.514, +11.467, +11.890 ns |
| Hold, 50 ps uncertainty | WNS >= 0 in both modes at every corner | +0.513 ss, +0.218 tt, +0.103 ff ns, both modes | +0.282 ss, +0.107 tt, +0.046 ff ns, both modes |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, with margin at ss | -0.406 ns at ss on the updated rules (frozen database timed by the ECO's first stage; +0.165 ns in `rel6`); the ECO's repairs cover it | +0.646 ns at ss, as above (the ECO is timed on the updated kit) |
| Port registers near their clock's mean | within 0.5 ns (sign-off) | 0.286 ns (`u_vector/pin_data[0]`) | 0.250 ns (`u_vector/pin_data[0]`) |
| | own check: 0.38 ns core_clk, 0.5 ns ctl_clk | passes: core_clk +0.286 ns at ss, 0 registers over 0.38 ns; +0.096 ns at ff; ctl_clk within 0.033 ns | passes: core_clk +0.250 ns at ss, 0 registers over 0.38 ns; +0.086 ns at ff; ctl_clk within 0.044 ns (updated kit) |
| Clock skew over all registers (sign-off's `clock_skew_ns`) | | 1.363 ns at ss | 1.404 ns at ss |
| Clock insertion (mean) | | core_clk 4.395 ss, 2.468 tt, 1.646 ns ff; ctl_clk 1.938, 1.078, 0.721 ns | core_clk 4.570 ss, 2.567 tt, 1.708 ns ff; ctl_clk 1.977, 1.099, 0.734 ns |
| Clock-pin slew at tt | at most 150 ps | 119.7 ps | 120.8 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's 1.0 ns, both modes, every corner | no miss | no miss |
| Antennas | none | 0 nets | 0 nets |
| Router markers, DRC, LVS | none, clean, clean | 0 markers, DRC clean, LVS clean | 0 markers, DRC clean, LVS clean |
| Hold buffers | under 8% of standard-cell area (plan: under 2.5% frozen) | 0.47% (340 buffers), own check | 0.10% (130 buffers), own check |
| Static IR drop per rail, each net fed at the two ends of its met5 straps | within 3% (aim: 1.5%) | VDD 18.2 mV (1.01%), VSS 17.5 mV (0.97%) (estimate) | VDD 18.4 mV (1.02%), VSS 17.6 mV (0.98%) (estimate) |
| Strap-end current, own check | within a 6.4 um met5 strap (65.1 mA) and a via4 array three cuts wide (29.9 mA) | largest 4.41 mA (east end of the `VDD` strap over the lower bank bar, y = 306.0 um), 94.7 mA a net in all | largest 4.44 mA (the same strap end), 95.4 mA a net in all |
| Power | | 170.4 mW on the workload at tt, of it 34.7 mW in the clock and 93.4 mW in the macros (estimate) | 171.7 mW on the workload at tt, of it 35.4 mW in the clock and 93.4 mW in the macros (estimate) |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,331 um2, 4.495:1), core 5,762.88 x 1,264.80 um | `frozen` check passes: ports, pins, pin order and outline as frozen; own check: macros, pins and supply wiring equal the frozen database's |
| Utilization | 45% at the first placement | 45.56% at legalization (CI at f6590a5); 47.39% at the end | 47.38% |
| Cells | about 46,000 planned (34,000 first estimate) | 46,092 synthesized, 58,454 placed standard cells | against the frozen database 263 delay cells removed, 64 turned into `buf_2` at ports, 27 `clkinv_1` and 41 `clkbuf_1` swapped, and the repairs' new and resized cells: 58,190 of its 58,454 standard cells (99.55%) keep their place (sign-off's `eco_cells_displaced` 264, at most 5,843); 58,450 placed |
| Signals on met1 to met4, met5 power only | no signal above met4 | routing check passes; no wire on met5 | routing check passes; no wire on met5 |
| Drive-1 clock cells and the flow's dont-use cells | no banned instance after the kit update | no `lpflow` cell (own check `check-dont-use`) | no instance of the full ban, `lpflow_clkbufkapwr_1` and `lpflow_clkinvkapwr_1` included, and no `lpflow` cell (own checks `check-banned`, `check-dont-use`) |
| Scan | four chains, balanced within 10% | 3,230, 3,230, 3,230, 3,229 flops, one lockup latch; shift simulation passes through all four on the final netlist | shift simulation passes through all four on the ECO's netlist |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the ECO's netlist |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 control | 16 of 16 bench items, 24 of 24 gate-level runs; 100% and 100%; 86.7%, control 90% | 16 of 16 bench items, 24 of 24 gate-level runs on the ECO database; coverage and mutants passed in the same run |
| Line of 640 pixels; output latency | at most 720 cycles; at most 2,912 | 720; 2,175 | 720; 2,175 |
| Sign-off verdict | SIGNOFF PASS and every own check | SIGNOFF PASS at 75fbe8b with `--record` (30 passed); every own check passes | SIGNOFF PASS at 75fbe8b with `--record` (31 passed); every own check passes |

Sign-off's `clock_skew_ns` is the largest spread between the earliest and the latest clock pin of one clock, in any mode and corner; it has no limit. It comes from `core_clk` at ss. Paths inside the block are timed with each pin's own arrival, so the spread is in the setup and hold slack above. The port registers, whose arrivals the chip's budgets see, lie within 0.286 ns of their clock's mean at ss in the frozen block of `rel7`, inside the own check's 0.38 ns and sign-off's 0.5 ns.

Against `rel6`, the frozen block of `rel7` carries the input-stage mends (46,092 cells synthesized, 46,049 before) and the new repairs of the detailed-route stage, so its placement and tree differ. Its group means lie 0.256 ns apart at ss on the global routes (0.167 ns in `rel6`), and `clock_skew_ns` rose from 0.938 to 1.363 ns, while the port registers came to +0.286 ns (+0.311 ns). Setup at ss fell from +0.610 to +0.239 ns and hold at ff rose from +0.055 to +0.103 ns. On the updated rules the frozen database reads -0.406 ns of setup (+0.165 ns in `rel6`), on a long path that the ECO's placement stage repairs by moving two loads onto earlier nets of their repeater chain (+0.958 ns after that step). Record `runs/rel7.rst` has the comparison.

## Closed and open

Closed:

* Specification, interface and review table with the second review's cases S1 to S6 and the clock plan's review; Murphi models of the bank pipeline (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6, the core repairs of release 1.3 and the input-stage mends of release 1.4; the bench with its reference model, coverage and mutants above their bars.
* The core repairs (db1d263): a frame start offered between lines after line 0 is taken at once and ends the frame, so a frame that waits for a row or a drain no longer hangs; the code table's port 0 comes from registers without reset and the macro takes a write at the edge that raises the acknowledge; both inputs count their frame starts through a core reset and drop the frames that either had started before it; a frame start taken while `pix_ready` is high fixes its commit at that transfer; a frame start at the pins opens its frame only after the 80-cycle gap of the line before. Each has a bench phase that fails on 0036079 (record `runs/core_repairs.rst`), and the interface description states the behaviour.
* The input-stage mends of release 1.4 (0b89fdf): while the vector unit holds the next frame's `vec_frame_start` and the next line's rows are short, every pixel up to a frame start is taken and discarded, so a source that holds a stray pixel no longer hangs the frame; the frame counts are four bits and the larger is chosen by the sign of their difference, so the pixel input two frames ahead at a core reset is paired right; both inputs drop a frame start only while its number is below the first frame, so a frame start in the cycle after the first one keeps its flag. The bench cases of f6590a5 fail on eee140c's RTL and pass on 0b89fdf's, and the interface description states the behaviour and the leads that each input can reach.
* The outline fixed at RTL freeze and derived in the specification.
* Scan: four chains stitched by location with one lockup latch, and a shift simulation through every chain of the final netlist and of the ECO's.
* The frozen block of `rel7`: SIGNOFF PASS in a whole `--record` run, setup +0.239 ns and hold +0.103 ns at the worst corners, no slew, capacitance or fanout miss, no antenna, no router marker, DRC and LVS clean, clock-pin slew 119.7 ps at tt, hold buffers 0.47%, every gate-level run, and the port registers within 0.286 ns of their clock's mean at ss, inside the own check's 0.38 ns. Its detailed-route stage repaired a reset branch's slew and a clock leaf's slew in its own session (75fbe8b), after the first pass had failed on them. Releases 1.0 to 1.2 were signed off in `rel2`, `rel3` and `rel4`, and `rel4_repeat` gave `rel4`'s final DEFs byte for byte on a replaced machine: the flow repeats exactly at 8 threads.
* The two sign-off configurations take their shared entries (modes, macros, crossings, allowances, coverage exclusion, fault) from one included file, `signoff/rubicon_sfp.common.toml`, so that an entry cannot be missing from one level only.
* The kit update applied by script to a copy of the kit (banned cells marked don't-use so that the frozen database can still be timed, met1 to met4 capacitance raised by 10%), with `lpflow_clkbufkapwr_1` and `lpflow_clkinvkapwr_1` in the ban since release 1.3, and the banned-instance check, seen failing on the frozen database. The clock tree stage keeps every `lpflow` cell dont-use, and `make check-dont-use` holds both final databases to it.
* The kit-update ECO of `rel7` on the updated kit: the frozen database's 327 `dlygate4sd3_1` hold cells taken out (263 removed, 64 that touch a port turned into `buf_2`) and hold redone with every banned cell don't-use; 27 `clkinv_1` swapped to `inv_1` and 41 `clkbuf_1` to `buf_1`; two loads moved onto earlier nets of their repeater chain for the one path that missed setup on the updated rules (-0.406 ns); no `mux4`, no clock pad, no `lpflow` cell. Setup +0.646 ns and hold +0.046 ns at sign-off, 58,190 of the 58,454 frozen standard cells (99.55%) in place, macros, pins and supply wiring as frozen, port registers within 0.250 ns of their mean at ss.
* The supply grid fed at the strap ends (release 1.2): met5 straps 6.4 um wide, reaching the die's west and east edges; sign-off's IR check fed at the 66 strap ends at both levels (`signoff/rubicon_sfp.feeds.toml`, compared with each final database by `make check-strap-feeds`, seen failing on release 1.1's feeds and on a short piece cut off from the straps); the strap-end currents rated by `make check-strap-currents` (seen failing on a case over the via4 rating); drop 1.01% on VDD in the frozen block of `rel5`.
* The hand-off views of both levels of `rel7` (`make handoff`, `make handoff-eco`). Both pin tables equal the committed one byte for byte. The frozen timing models' own sessions, without the ports' driving cells, read setup of +0.252, +3.512 and +4.217 ns and hold of +0.494, +0.182 and +0.083 ns at ss, tt and ff; the ECO's read hold of +0.027, -0.019 and -0.037 ns, the worst at ff from `pix_gray[3]` into `u_input/pin_gray[3]` with an ideal input edge (sign-off, with the ports' driving cells, reads no hold miss); the integration guide tells what the top must give the pixel input.

Open:

* The frozen-wire step of the ECO's routing stage (abc4487) cleared `rel6`'s one standing marker in a scratch session, but no release run has needed it yet, so it has run inside the stage only as a unit session on `rel6`'s database (record `runs/rel6.rst`).
* The clock balancing works on the global routes' estimate, which errs by region: on the extracted routes of `rel7` the leaf groups' means spread 0.412 ns at ss (from 4.185 ns at `leaf_core_west_2` to 4.597 ns at `leaf_core_centre_west_1`) and 0.130 ns at ff (0.490 and 0.153 ns in `rel6`), against the specification's budget of 0.15 ns, the east half arriving earlier than the estimate put it (record `runs/reroute_passes.rst`). The port registers pass their window, but a balancing on extracted routes is not tried.
* The table port takes a core reset only at clock edges, but a reset asserted inside a flip-flop's setup window at the edge that starts a table access can still leave the select and the port registers' enable metastable for that edge, as for any asynchronous reset assertion. No synchronizer of the reset's assertion was added for it.
* The frame counts that pair the two inputs after a core reset are cleared only while both resets are asserted. After such a reset with the sources still running, the first frame start at each input is paired, which is right only if both sources start a new frame. The counts are four bits wide: legal input gives the pixel input a lead of up to two frames and the vector input up to three after a core reset, and each further core reset before the pixel input reaches the first frame can add one to the vector input's lead, so the pairing fails once the vector source runs more than seven frames ahead of the pixel source. Leads above three are not tested.
* The bench's weaknesses around the new phases are listed on the testbench page (Known weaknesses): the early frame start's deadline is the bench's own, the table-write sweep reaches the edge of the write at one point, a line start waiting in the block behind a short line when the rows stop is not driven (the model would report it as a bench error), the held start that stops a frame's rows is reached only after row 1 of a 24-line frame, and the one-pixel first frame only with 8-line frames. Mutant survivor `sfp_input.sv:444` (`rows_ok` never reset) reloads from cleared registers at the first edge after a reset and changes no port; it is listed with the other survivors there.
* The slow-net split of the ECO places its buffers by straight-line geometry round the banks. Its first extraction read 2 slew misses in `rel7` (3 in `rel5`), and the repair round that follows cleared them (record `runs/rel7.rst`). The detailed-route stage now splits the same way. Placing each buffer halfway along the net's frozen route would make the first extraction better; not done.
* The ECO's routing stage routes every signal net afresh on the frozen global routes, not only the nets whose pins changed or moved, as asked. Of the 54,620 frozen signal nets whose pins the ECO left alone, 20,313 (37.19%) come out with different wires (`make eco-rerouted` on `rel7`'s databases; 19,944 of 54,496 in `rel5`): macros, pins, supply wiring and 99.61% of the cells stay, but the signal metal changes on every layer. Rerouting only the changed nets, with the frozen wires kept, left 3,529 router markers in run `kit_eco_reroute` and 8,715 in a second trial (record `runs/kit_eco_local_trial.rst`), which is why the stage routes everything. Holding the untouched nets as special wires in a scratch session and splicing the changed nets' routes back is not tried.
* A pull of the reset and scan-enable trees' buffers toward their drivers stopped run `clean_r3` at the global route and was withdrawn (record `runs/clean_r3.rst`).
* The detailed route took 38 minutes in `rel7` (80 in `rel6`, 112 in `rel5`), most of it in antenna rounds of the router after each repair round.
* The ECO stage of the frozen flow (`make eco`) routes its repairs in a new router session, which reroutes the clock trunk's wide nets: a trial of the slew repairs there left trunk pins at 1.44 to 1.50 ns (record `runs/rel7.rst`). The stage changes nothing on a block that the detailed-route stage has closed, as in `rel7`, but it cannot repair slew or a trunk-side miss itself.
* The pin order is proposed to the neighbours; no agreement on it has been recorded.

## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,coverage,mutants`, the reset X check in Icarus and its failing case, the flow through legalization with the scan chains, the floorplan check and its failing case, `signoff run --early` on the legalized database, the strap feeds against the pdn stage's database with their failing cases, and the strap-end current check's cases |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each in `build/flow`, from the stage before; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The stages from the clock tree to GDS, in `build/route`; `groute` routes, balances the clock on the routes (saved as `5_0_grt_balanced.odb`), then adds diodes and repairs in the same session; `droute` routes in detail and, in the same session, repairs slew (nets split by load regions), clock-pin slew (a copy of a slow leaf's driver), setup and hold on the corner extractions |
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
