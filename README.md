# Rubicon-SFP

Rubicon-SFP is the motion-compensated subfield projector of a monochrome micro-LED microdisplay controller. It splits each source pixel's 8-bit gray level into eight weighted PWM subfields, moves each subfield along the pixel's interpolated motion vector by that subfield's temporal offset from mid-frame, scatters the result into one SRAM bank per subfield, and sends finished lines to the subfield sequencer as 64-bit words. It is one flat block, `rubicon_sfp`, on sky130hd at 79 MHz, with ten SRAM macros.

![Placed floorplan](runs/rubicon_sfp_placed.png)

The picture shows the placed block (5,767 x 1,300 um): eight rotated banks in one row, the code table and vector store in the centre zone under the north pins, and the lane and bank logic in the read channels.

## Status

The RTL, its testbench and the flow through placement repair are in place. The clock tree, routing, GDS and a whole sign-off run are not done yet, so the block is **not signed off**. RTL freeze has not been declared.

## Targets and results

Each figure names the run that made it (see `runs/runs.csv`) and the commit it was measured on. Figures on SRAM paths rest on the macros' typical-only Liberty and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, placed with scan flops, clock gates, 5% OCV and 0.38 ns uncertainty | WNS within 5% of 12.66 ns (-0.63 ns) before RTL freeze | WNS +1.938 ns, TNS 0 (ideal clocks) | `leaf_anchor`, RTL of bbf8a32, flow of 2f293bc |
| Core clock after the tree and global route | WNS >= 0 | WNS -0.489 ns, TNS -0.489 ns (one clock-gating check) | `first_route`, a3c164b |
| Hold at ss and ff, 50 ps uncertainty | WNS >= 0 | +0.051 ns after the tree, -0.461 ns after global route with antenna diodes | `first_route`, a3c164b |
| Hold buffers | under 8% of cell area (2.5% planned) | 0.43% after the tree, 0.64% at global route | `first_route`, a3c164b |
| Line of 640 pixels, drain included | at most 720 cycles | 720 (`FIGURE line_cycles`) | bench `+test=workload`, signoff bench check, d5ed633 |
| Output line latency | at most 2,912 cycles | 2,175 (`FIGURE line_latency_cycles`) | bench `+test=workload`, signoff bench check, d5ed633 |
| Starting utilization | 45%, counted as sign-off counts it | 45.60% at legalization (core 5,721.02 x 1,272.96 um) | `leaf_anchor`, 2f293bc |
| Cells | about 34,000 planned, `LANES` 6 to 8 | 46,106 at `LANES` 6 and 51,049 at 8 (flow synthesis); 33,637 and 36,518 with generic mapping | `first_placement`, bbf8a32 |
| Signals on met1 to met4 | met5 power only | held by the floorplan check (38 of 38 items) | `leaf_anchor`, 2f293bc |
| Global route overflow | none | 0 | `first_route`, a3c164b |
| Static IR drop per rail | 3% | not run | |
| DRC, LVS, antennas | clean | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), control passed | signoff `mutants`, bench of d5ed633 |
| Sign-off | SIGNOFF PASS | not run whole; `--early` on the placed database gives SIGNOFF PARTIAL with 5 of 5 checks passed | `leaf_anchor`, 2f293bc |

## Closed and open

Closed:

* Specification, interface and review table, with the second review's four cases (S1 to S4) fixed in the specification and the RTL.
* Murphi models of the bank pipeline and its messages (`make model`), which pass and whose must-fail variants each find their error.
* The whole RTL at full size with `LANES` at 6, the value nearest the planned 34,000 cells.
* The testbench with its reference model. Every run passes in the sign-off bench check, and the workload meets 720 and 2,912 cycles.
* The flow through placement repair at the real clock, with WNS within the 5% window before RTL freeze.

Open:

* The cell count is above the plan's 34,000 at every `LANES` value with the flow's delay mapping (46,106 at 6). The plan's estimate counted generic gates.
* Scan chains are not stitched yet, so the scan data pins stay open and `scan_out` is tied low.
* The clock tree is the stock one, without the planned trunk, and its spread (about 2.5 ns at the slow corner, SRAM clock pins last) is far above the port-skew window.
* Global route leaves setup and hold misses after the antenna diodes, and detailed route, GDS, IR drop, DRC, LVS and the whole sign-off run have not been done.
* `make signoff` fails, because the stages after global route are missing.
* RTL freeze is not declared, and the outline is not fixed.
* Mutants: 25 of 30 caught over all modules (85% needed), so `rubicon_sfp:mutants:all` stands in `signoff/pending`. The control-logic draw passes.
* Coverage is not yet run in CI. It starts at RTL freeze.

## Using the repository

You need the installed tools of this machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, rumur (Debian package) for the models, and the `signoff` command, which is the project's sign-off and which the project does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench through `signoff run --only lock,design,bench,mutants`, the flow through placement repair, the floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make bench` | The bench alone through sign-off |
| `make model` | The Murphi models of the bank pipeline (outside CI) |
| `make synth`, `floorplan`, `macros`, `pins`, `taps`, `scan`, `pdn`, `blockages`, `place`, `legalize`, `repair` | One flow stage each, from the stage before; a stage reruns when the content of its inputs changes |
| `make signoff` | Rebuilds everything and runs the whole sign-off; it fails today because the stages after placement are missing |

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
