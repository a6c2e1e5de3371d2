# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

![Run R7, final database: the 19 SRAM macros by kind, the standard-cell density and the core clock trunk (red), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The tile is **not signed off**. The RTL is frozen at commit f325c98 (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. Run R7 on the frozen outline of 294.8 x 211.2 um took R6's placed database through scan stitching, the clock tree, routing, fill, the ECO stage and the final stage (routing at 0e4c9c2, the ECO pass of the final database at cc931cb). The sign-off command ran on its final database with every group but `drc`, `lvs`, `gatesim`, `antenna`, `rebuilt`, `frozen`, `levels`, `goals`, `faults` and the function groups (`--out build/signoff/r7c`, `--record`, verdict `SIGNOFF FAIL`: `grid`, `ir` and `slack` failed also on pending rows under which nothing failed any more, now removed, and `clocks` on one pin): setup is met at every corner and mode, and three small misses are left, listed in [signoff/pending](signoff/pending) with their causes: hold at FF is 8.5 ps short on four `plan_tdata` input-port paths, six pins of tap-store write-data buffers are up to 5 ps over the slew limit at SS, and one clock pin has 60.9 ps of slew at TT against 60. The run was not repeated with the renewed pending list. The core clock's insertion window cannot hold at SS and FF at once (its spread is 73.4 ps against a 70 ps window, and every path loses 91 to 118 ps from SS to FF against the 70 ps that the window allows); three tree constructions have missed it. Release 1.0 has not been made: `make signoff` with every group has not yet run from a clean checkout on this database. Figures below come from R7 (`build/flow/final.odb`, sign-off out folder `build/signoff/r7c`) unless the row says otherwise; R6's and R5's are in [runs/closure.rst](runs/closure.rst) and [runs/route.rst](runs/route.rst).

| Target | Limit | R7 | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | CI on cc931cb (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass; the control survivor is proved equivalent by `make mutant-proof` | CI on cc931cb |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | CI on cc931cb |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | R7 sign-off (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | R7 sign-off (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved | R7 sign-off (`rtl`) |
| Clock-domain crossings | listed schemes | 7 of 7 | R7 sign-off (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +34.8 / +252.0 / +332.9 ps | R7 sign-off timing |
| Setup, shift, SS / TT / FF | met | +615.0 / +734.1 / +797.9 ps | R7 sign-off timing |
| Hold, func and shift, SS / TT / FF | met | +26.4 / +8.4 / -8.5 ps (miss at FF on four input-port paths, listed) | R7 sign-off timing |
| Hold cells | as few as the design needs | 1,831 cells, 186.5 um2 (R5: 8,444, 861.8 um2) | R7 final stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | capacitance clean; 6 slew pins over at SS, worst 0.325 ns against 0.32 (miss, listed), TT and FF clean; every port buffered | R7 sign-off (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,262 of 10,262 pins, latest 5,118.2 ps with the 2 ns input budget | R7 final stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 293.1 to 366.5 ps, skew 73.4 / 196.6 to 261.5 ps, skew 64.9 (miss, listed) | R7 own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 134.2 / 81.6 ps at most, skew 21.8 / 16.2 ps at most | R7 own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | worst spread 115.0 ps and latest 483.8 ps at SS, 67.3 and 322.7 ps at FF; all eight pass | R7 own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 60.9 ps on one pin (miss, listed); every other clock pin within 60 ps | R7 sign-off (`clocks`) |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253); shift simulation on the final netlist passes | R7 own checks |
| SLVT share of cells | 25% at most | 1,554 of 95,651 cells, 1.62% | R7 own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.1% (31,884 of 61,153 um2), 1.396:1, 62,262 um2 | R7 own layout figures |
| Routing | no marker | 0 markers after detailed routing and after the ECO route; the sign-off `routing` check passes (5 of 5 items, wire length 650,671 um); `drc` and `lvs` were not run on R7 (R5: pass) | R7 |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.52% on each rail | R7 sign-off (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 94.8 mW, of which the SRAM macros' share is their Liberty estimate | R7 sign-off (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 1.2 ps at SS and FF without derates; with the block's derates the flat figures are up to 28 ps larger | R7 `make port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |

Closed in R7: setup at every corner (the feedforward misses came from one hold cell that served a tap store and the products; hold cells that feed a macro now give their loads back and the macro inputs get their own delay cells), the power grid and the static drop, the ECO stage, which ran as the last scripted stage on the routed database and is in the final layout, the slew of constant nets, the hand-off views with standalone SDC files and timing models per mode and corner, the Gray-bus report, the integration notes ([doc/integration.rst](doc/integration.rst)) and the PHY lane view's timing table. Open: the three misses and the core insertion window above, the sign-off groups that did not run on R7, and the release.
## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On a clean checkout of cc931cb with an empty HOME it passed; its longest chain, synthesis, floorplan and global placement (23.8 minutes) and then the early sign-off run, took about 27 minutes, and the run's wall time of 51 minutes includes 25 minutes for which a memory guard held the placement checks while the layout run's detailed routing needed the memory. Synthesis and timing-driven global placement of about 93,000 cells take about 24 of those minutes, and most of placement is one pass of the placer's rebuffering, which runs on one thread.

## Build and views

`make signoff` builds every stage to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it. From an empty build folder the flow takes about three and a half hours to the views on eight threads, and the sign-off run about an hour more; detailed routing takes about 65 minutes and 36 GB, and the ECO stage about 40 to 50 minutes and 38 GB.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier, and `make picture` draws the layout picture.

## Release

No release has been declared. Release 1.0 needs `make signoff` from a clean checkout at the release commit, without `--record`, and `signoff run signoff/greigite_bdm.toml --release` on the same build; neither has run on R7.
