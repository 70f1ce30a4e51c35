# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Placed block](runs/rubicon_sfp_placed.png)

The picture shows the placed block on its fixed outline (5,783.12 x 1,286.56 um die, run `fixed_outline`): eight rotated banks in one row, the code table and vector store in the centre zone under the north pins, and the lane and bank logic in the read channels. The routed picture of the fixed outline is `runs/rubicon_sfp_route.png` (run `corner_repair`, detailed route).

## Status

The block is **not signed off**. The last whole run from a clean clone is still `make signoff` of b7dd93a (run `clean_signoff`, first pass's outline). The fixed outline was routed to GDS again in one build folder with the scripts of c470eeb (run `corner_repair`, not a clean clone), and a whole `signoff run` on its final layout passed 28 checks, among them slack, clocks (clock-pin slew and port-register skew), gatesim, antenna, routing, DRC, LVS, IR and power. It failed only on slew at ss at two address pins of bank 3 (worst 1.254 ns), whose held driver nets the router took round the bank's top edge. The own port-register check misses its 0.380 ns by 2 ps at ss (0.382 ns). `signoff/pending` holds these rows with their figures (record `runs/corner_repair.rst`).

The clock tree stands each tap at the centre of its leaf drivers, splits local tree nets that reach registers far from their driver, and drives the `ctl_clk` tap from a root buffer at the pin. The detailed-route stage repairs antennas in its own session, then extracts its routes with the corner rules that sign-off uses and splits the nets that are still too slow, in the same session, so that the ECO stage had nothing to change (records `runs/split_leaves.rst`, `runs/corner_repair.rst`).

## Targets and results

Each figure names the run that made it (see `runs/runs.csv` and the records beside it) and the commit it was measured on. Figures on SRAM paths, and power and IR drop, rest on the macros' typical-only Liberty and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock 12.66 ns at ss, 1.60 V, 100 C, 0.38 ns setup uncertainty, 5% OCV | setup WNS >= 0 in every mode and corner | +1.375 ns in func at ss (+3.984 tt, +4.514 ff); +11.133 ns in shift at ss | `clean_signoff`, b7dd93a |
| Setup and hold, fixed outline | WNS >= 0 | setup +0.037 ns at ss (+3.435 tt, +4.225 ff), hold +0.054 ns at ff (+0.165 tt, +0.494 ss), both modes; slack check passes | `corner_repair` sign-off, c470eeb |
| Setup at +10% met1 to met4 capacitance | WNS >= 0, measured | -0.489 ns at ss (TNS -3.391 ns), hold +0.063 ns, on the kit update's maximum and minimum rules | `corner_repair` database, kit ECO first stage, 582a756 |
| | | -0.494 ns at ss (TNS -1.709 ns); after the kit-update ECO +0.115 ns at ss, hold +0.036 ns at ff | `table_group` database, runs `table_group` kit ECO (0633efa) and `kit_eco_reroute` (582a756) |
| Hold, 50 ps uncertainty, at ss and ff | hold WNS >= 0 | -0.353 ns at ss, -0.206 ns at ff in both modes: a ctl_clk scan path into `u_regs/write_data_in[8]`, whose clock pin has 1.36 ns of slew | `clean_signoff`, b7dd93a |
| Port registers near their clock's mean arrival | within 0.5 ns (sign-off's bar with macros) | core_clk 1.253 ns at ss | `clean_signoff`, b7dd93a |
| | | own check: core_clk +0.828 ns at ss, +0.392 ns at ff; ctl_clk +0.717 ns at ss (limits 0.38 and 0.5 ns) | `clean_signoff`, b7dd93a |
| | | own check on the placement estimates after the binary tree: core_clk +0.249 ns at ss, +0.125 ns at ff; ctl_clk -0.021 ns at ss, +0.019 ns at ff (pass) | `fixed_outline` clock tree stage, d5a6ad9 |
| | | group means of the binary tree on the global routes: 1.93 ns apart at ss, 0.73 ns at ff (stage stopped) | `fixed_outline` global route, d5a6ad9 |
| | | the same after the rebalance on the tap nets: 1.117 ns at ss, 0.486 ns at ff (stage stopped) | `fixed_outline_rebalance`, 6532d30 |
| | | core_clk port registers 0.286 ns from the mean at ss, 0.175 ns at tt, 0.112 ns at ff; ctl_clk 0.026 ns (pass); group means 0.360 ns apart at ss on the global routes | `table_group` sign-off, 47da0a9 |
| | | own check: core_clk `u_input/pin_gray[0]` -0.547 ns at ss (fail), -0.180 ns at ff; ctl_clk +0.028 ns, on the global routes' estimate; on the corner extractions the farthest is +0.286 ns at ss (pass) | `table_group`, 47da0a9 and b059935 |
| | | core_clk port registers 0.382 ns from the mean at ss, 0.234 ns at tt, 0.160 ns at ff; ctl_clk 0.132 ns (pass) | `corner_repair` sign-off, c470eeb |
| | | own check on the corner extractions: core_clk `u_regs/work_offset[4]` +0.382 ns at ss (fail by 2 ps), +0.160 ns at ff; ctl_clk -0.132 ns | `corner_repair`, c470eeb |
| Clock-pin slew at tt | at most 150 ps | 111.3 ps, none of 12,898 pins over | `corner_repair` sign-off, c470eeb |
| | | 340 ps, 15 of 12,898 pins over (`g_slice[6].u_bank/fifo_byte[8]`) | `table_group` sign-off, 47da0a9 |
| Clock-pin slew at tt (first pass) | at most 150 ps | 1,359 ps at `u_regs/write_data_in[8]`, 29 pins over | `clean_signoff`, b7dd93a |
| Input 5.1 ns, output 5.7 ns, register port 25 ns | budgets as specified | held by the SDC; `sdc` and `constrained` checks passed | `clean_signoff` |
| Hold buffers | under 8% of standard-cell area | 0.49% (358 buffers), own check | `corner_repair`, c470eeb |
| Hold buffers (first pass) | under 8% of standard-cell area | 0.21% (151 buffers), own check | `clean_signoff`, b7dd93a |
| Line of 640 pixels, drain included | at most 720 cycles | 720 | bench `+test=workload`, `clean_signoff` |
| Output line latency | at most 4 line times + 32 cycles (2,912) | 2,175 | bench `+test=workload`, `clean_signoff` |
| Starting utilization | 45% | 45.57% at legalization with the chains stitched on the fixed outline (sign-off's count, floorplan check) | `fixed_outline`, 47c6be2 |
| Outline | die 7,396,000 to 7,471,000 um2, aspect 4.455 to 4.545 | die 5,783.12 x 1,286.56 um (7,440,411 um2, 4.495:1), core 5,762.88 x 1,264.80 um, fixed in the floorplan script | `fixed_outline`, 47c6be2 |
| Utilization at the end | | 47.37% (own check) | `corner_repair`, c470eeb |
| Cells | about 46,000 planned (34,000 first estimate) | 46,285 synthesized at `LANES` 6 after the S5/S6 change (`fixed_outline`, 0a4350b); on the first pass 46,106 synthesized (46,096 standard cells and the ten macros) with the flow's mapping at `LANES` 6 (the plan counted generic gates); 61,619 standard cells at the end, with clock, repair and hold buffers and diodes, taps and fill not counted | `clean_signoff` |
| Signals on met1 to met4, met5 power only | no signal above met4 | held by the floorplan check and the `routing` check's layer item | `clean_signoff` |
| Slew and capacitance | Liberty's and 1.0 ns | 2 slew pins at ss, worst 1.254 ns at bank 3's `addr1[4]`; no capacitance or fanout miss; every port buffered | `corner_repair` sign-off, c470eeb |
| | | 10 slew pins at ss, worst 1.175 ns at `u_coder/wire1828/A` | `table_group` sign-off, 47da0a9 |
| Slew and capacitance (first pass) | Liberty's and 1.0 ns | 706 slew pins at ss, worst 3.48 ns at the code table's `din0[17]`, on nets loaded with antenna diodes after repair; 5 capacitance pins | `clean_signoff`, b7dd93a |
| Static IR drop per rail | within 3% | VDD 0.091% (1.63 mV), VSS 0.088% (estimate, fed over the met5 pin shapes of each net) | `corner_repair` sign-off, c470eeb |
| Power | | 169.5 mW on the workload at tt (estimate, typical-only SRAM views) | `corner_repair` sign-off, c470eeb |
| Antennas | none | 0 nets (101 after detailed route, 0 after two rounds in the same session) | `corner_repair` sign-off, c470eeb |
| Antennas (first pass) | none | 173 nets (the ECO stage stopped on DRT-1231 and kept the routed database) | `clean_signoff`, b7dd93a |
| Router markers | none | 0 after the detailed route and after each repair round; `routing` check clean | `corner_repair` sign-off, c470eeb |
| Router markers (first pass) | none | 148 met4 spacing markers at the bank edges | `clean_signoff`, b7dd93a |
| | | 0 after ten rounds on the same kind of global route with the blocked pin band | `bank_band` trial, e385d0f |
| DRC | clean | clean | `corner_repair` sign-off, c470eeb |
| LVS | clean | clean | `corner_repair` sign-off, c470eeb |
| Bench on the RTL | every run passes | 12 of 12 runs, with `commit_resets` for S5 and S6; lines 720 cycles, latency 2,175 | `make test`, a77110f |
| Bench on the netlists from random starts | every run passes | 24 of 24, with the bench skipping a `reg_ack` rise only in the instant that the control reset lands on a `ctl_clk` edge | `corner_repair` sign-off, c470eeb |
| Coverage | 90% of lines and branches | 100% and 100% (4 points excluded with a reason) | `make test`, a77110f |
| Mutants | 26 of 30, 14 of 20 in control | 86.7% (26 of 30) and 90% in control (18 of 20) | `make test`, a77110f |
| Scan | four chains, balanced within 10% | 4 x 3,223 flops, one lockup latch; shift simulation passes through all four chains of the final netlist | `clean_signoff`, own `scan-sim` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus) | `clean_signoff`, own `xcheck`, `xcheck-layout` |
| `make signoff` wall time | | 3 h 30 min 36 s from a clean clone, on a shared machine | `clean_signoff`, b7dd93a |

## Closed and open

Closed:

* Specification, interface and review table, with the second review's six cases (S1 to S6) fixed in the specification and the RTL, and the clock plan's review (C1-1 to C1-8) entered with its fixes.
* Murphi models of the bank pipeline and its messages (`make model`).
* The whole RTL at full size with `LANES` at 6, frozen on 2f293bc with one later change for S5 and S6. The bench with its reference model, coverage of 100% of lines and branches, and mutants above their bars. Coverage runs in CI.
* The outline fixed at RTL freeze: die 5,783.12 x 1,286.56 um, derived in the specification, 45.57% at the first placement with scan.
* Scan: four chains stitched by location, one lockup latch where chain 0 passes from `ctl_clk` to `core_clk`, no chain ending on a synchronizer's early stage, and a shift simulation through every chain of the final netlist.
* The flow to GDS with a database after each stage, and `make signoff`, which rebuilds both levels (the frozen block and the kit-update ECO) and runs the whole `signoff run` on each with the project's own checks, each seen to fail on a bad input.
* The kit update applied by script to a copy of the kit, the banned-instance check (fails on the first pass's database with 492 banned instances), the ECO stage and its sign-off configuration, and the hand-off views (`make handoff`, `make handoff-eco`) with the pin list and the integration guide.
* LVS clean, and DRC down to one marker, on the clean-checkout run of the first pass.
* CI from a clean clone of d5a6ad9 with an empty HOME took 1,172 s and passed.
* On the fixed outline (run `corner_repair`, one build folder): setup and hold in both modes at every corner, clock-pin slew at tt (111 ps), port-register skew, every gate-level run, antennas, routing, DRC, LVS, IR drop and power pass sign-off.

Open:

* Not signed off, and no clean-clone `make signoff` has run on the fixed outline. The misses stand in `signoff/pending` with their figures from `corner_repair`.
* Slew at ss on two address pins of bank 3 (1.254 and 1.063 ns). Their SRAM drivers stand 13 um above the pins, but the gcell across the bank's top edge has no vertical room, so the router reached them over loops of up to 800 um on met1 and met2, and the nets are held. Laying the bank tops about 0.8 um above a gcell row, or routing such a net afresh in the repair round, is untried.
* Setup at ss has no margin for the kit update's 10% capacitance rise: -0.489 ns on the `corner_repair` database, which the kit-update ECO must repair.
* The own port-register check reads 0.382 ns at ss for `u_regs/work_offset[4]`, 2 ps over its 0.380 ns (sign-off's bar is 0.5 ns). The group means spread 0.383 ns at ss on the global routes.
* The kit-update ECO now routes clean with a full reroute of the signal nets on the ECO placement (0 markers, 0 antennas, setup +0.115 ns at ss and hold +0.036 ns at ff on the updated rules, no banned cell), tried on the `table_group` database. Its final stage stops on 47 slew pins at ss on the scan-enable and reset trees and on SRAM input nets, so no ECO GDS or ECO sign-off exists yet.
* The hand-off views were built only from the first pass's database; the pin table in the integration guide came from it and must be regenerated on the frozen block.
* IR drop is computed with each supply fed over all of its met5 pins, which the floorplan makes the block's supply pins.
* `runs/signoff.csv` is written only by a run on a passing layout, so the `record` check stays open.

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
