# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros. **Release 1.0 (commit 4ba0e17) is not signed off**: `make signoff` from a clean checkout at that commit ended `SIGNOFF OPEN greigite_bdm (not signed off): 27 passed; open: slack, electrical`, and `signoff run signoff/greigite_bdm.toml --release` on the same build ended `SIGNOFF FAIL greigite_bdm (not signed off): 27 passed; failed: slack, electrical`. The misses are small and listed below with their causes: hold at FF 1.0 ps short on one `plan_tdata` input path, 14 internal pins up to 5 ps over the slew limit at SS, and the core clock's insertion window and skew at SS.

![Run R8a, final database of release 1.0: the 19 SRAM macros by kind, the standard-cell density and the core clock trunk (red), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The RTL is frozen at commit f325c98 (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. The final database is run R8a's: R7's routed database (routing at 0e4c9c2) taken through the ECO stage at abbd035, the final stage, GDS and views; its views were committed at 4da941d and the release commit 4ba0e17 builds the same database (every stage's content stamp matches). Figures below come from the release's sign-off run (`make signoff`, out folder `build/signoff/full`) and the own checks that it ran, unless the row says otherwise; R7's, R6's and R5's are in [runs/closure.rst](runs/closure.rst) and [runs/route.rst](runs/route.rst).

| Target | Limit | R8a (release 1.0) | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | release run (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass; the control survivor is proved equivalent by `make mutant-proof` | release run (`mutants`), CI |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | release run (`coverage`) |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | release run (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | release run (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved | release run (`rtl`) |
| Gate-level simulation of the final netlist | pass | pass (14 of 14 items) | release run (`gatesim`) |
| Clock-domain crossings | listed schemes | 7 of 7 | release run (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +34.8 / +251.6 / +333.1 ps | release run (`slack`) |
| Setup, shift, SS / TT / FF | met | +615.0 / +734.1 / +797.9 ps | release run (`slack`) |
| Hold, func and shift, SS / TT / FF | met | +25.4 / +13.3 / -1.0 ps (miss at FF on one input-port path, listed) | release run (`slack`) |
| Hold cells | as few as the design needs | 1,921 cells, 195.7 um2 (R5: 8,444, 861.8 um2) | R8a final stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | capacitance clean; 14 slew pins over at SS, worst 0.325 ns against 0.32 (miss, listed), TT and FF clean; every port buffered | release run (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,262 of 10,262 pins, latest 5,119.0 ps with the 2 ns input budget | R8a final stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 276.9 to 366.5 ps, skew 89.6 / 189.7 to 261.5 ps, skew 71.8 (miss, listed; 73.4 ps of skew at SS without the one flop that the ECO moved) | own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 134.2 / 81.6 ps at most, skew 21.8 / 16.2 ps at most | own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | worst spread 115.0 ps and latest 483.8 ps at SS, 67.3 and 322.7 ps at FF; all eight pass | own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 53.2 ps at worst (R7: 60.9 ps on one pin) | release run (`clocks`) |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253); shift simulation on the final netlist passes | own checks |
| SLVT share of cells | 25% at most | 1,556 of 95,743 cells, 1.63% | own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.2% (31,893 of 61,153 um2), 1.396:1, 62,262 um2 | own layout figures |
| Routing, DRC, LVS | no marker, clean | 0 markers after the ECO route; `routing` 5 of 5 (wire length 650,664 um, 0 opens, 0 shorts), `drc` 3 of 3 (258 rules), `lvs` 7 of 7 | release run (`routing`, `drc`, `lvs`) |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.52% on each rail | release run (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 94.8 mW, of which the SRAM macros' share is their Liberty estimate | release run (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 1.1 ps at SS and FF without derates; with the block's derates the flat figures are up to 28 ps larger | `make port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |
| Hand-off views rebuilt against the committed ones | equal | 7 of 7 | release run (`rebuilt`) |
| CI, clean checkout, empty HOME | passes, near 20 minutes | passes; 25.6 minutes alone on a clean checkout of 9df713d, 29.9 minutes on 4ba0e17 beside the two sign-off runs; not near 20 (open) | CI on 9df713d and 4ba0e17 |

Closed in R8: the clock-pin slew (a flop 48 um from its leaf moved to a leaf of its own), hold on three of R7's four `plan_tdata` paths, and the cause of the flow's optimistic clock timing (the route stage's SPEF lost every clock net's parasitics to nets named after their buffers; the ECO now reads its own extraction of the renamed nets). Earlier: setup at every corner, the power grid and static drop, the ECO stage as the last scripted stage, the hand-off views, the Gray-bus report, the integration notes and the PHY lane view.

Open, each listed in [signoff/pending](signoff/pending) with its cause:
- Release 1.0: hold at FF, -1.0 ps on `plan_tdata[35]` into `writer/plan_data[35]` (func and shift). Release 1.0's ECO chose the register that port budgets count from on placement estimates, since it read the constraints before its extraction.
- Release 1.0: slew at SS on 14 pins, worst 0.325 ns against 0.32: two tap-store write-data buffers (one, added by slew repair, is an HB1xp67 delay cell in the layout) and 12 SE pins behind a buffer that the ECO's slew repair added and judged without its wire. TT and FF are met.
- Release 1.0: `core_clk` insertion window at SS and FF and skew at SS (89.6 ps against 80, from the one flop that the ECO gave a leaf of its own; 73.4 ps without it). The window cannot hold at both corners (see the row).
- The ECO stage that mends the first three has run to the end once in its present form, in R10, and its result has not yet been through the final stage, the views or a sign-off run ([runs/closure.rst](runs/closure.rst)). R8b and R9a had stopped in their routes on `DRT-1231`, a pin without an access point on a net that no edit touched, and R9b was cut off in its route when its machine was shut down. The stage at HEAD (since b79b6a4) takes every net's wires off and keeps the guides, so that the whole block is routed again as in the route stage. In R10 that route ended at 0 markers, and the ECO's own extraction reads setup and hold met in func and shift at SS and FF, with 1,930 hold cells. It also reads 11 clock pins over the flow's 58 ps at SS, the other sinks of the two leaves whose far sinks got a buffer on the leaf's own net, and a probe session read six of them at TT over the 60 ps limit, worst 62.8 ps (R8a: 53.2 ps at worst), so this ECO would miss the clock-pin slew (a new weakness). Until a sign-off run reads it, a checkout of HEAD builds an ECO that no sign-off run has read, and release 1.0's database is built by its own commit, 4ba0e17.
- R10 rebuilt the flow from an empty build folder on a new, slower machine at b79b6a4. Its global-route table and the detailed router's markers after each pass are those of R7, whose routed database release 1.0's ECO read, so `make` rebuilt that database from committed files. Detailed routing took 1 hour 55 minutes there (R7: 65 minutes), and the ECO stage 2 hours 19 minutes.
- CI takes 25.6 minutes against the 20 minutes aimed for: timing-driven global placement spends 13 minutes in one single-threaded rebuffering pass, and changing it changes the placement and every later stage.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On a clean checkout of 9df713d (the release's documents on top of 4ba0e17) with an empty HOME it passed (`ci: 9 passed, 0 failed`) in 25.6 minutes, 23.9 of them in synthesis, floorplan and global placement; on the release commit 4ba0e17, run with `CI_JOBS=4` beside the two sign-off runs, it passed in 29.9 minutes. On b79b6a4, on R10's slower machine beside R10's flow, a clean clone with an empty HOME passed in 29.3 minutes. On cc931cb, alone, its longest chain (synthesis, floorplan, global placement in 23.8 minutes, then the early sign-off run) took about 27 minutes, against the 20 minutes aimed for. Synthesis and timing-driven global placement of about 93,000 cells take about 24 of those minutes, and most of placement is one pass of the placer's rebuffering, which runs on one thread.

## Build and views

`make signoff` builds every stage to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it. From an empty build folder the flow took about three and a half hours to the views on eight threads up to R8, and the sign-off run about an hour more; detailed routing took about 65 minutes and 36 GB. On R10's machine (a 2.0 GHz Xeon) synthesis to the filled database took 3 hours, 1 hour 55 minutes of it in detailed routing, and the ECO stage, which routes the whole block again, 2 hours 19 minutes at 39.9 GB at most.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier, and `make picture` draws the layout picture.

## Release

**Release 1.0 is commit 4ba0e17. It is not signed off.**

- `make signoff` ran from a clean checkout of 4ba0e17 whose build folder held R8a's stages. Every content stamp matched, so no stage was redone, and the sign-off run read R8a's final database. Out folder: `build/signoff/full`. It ran without `--record`, so the record check compared its figures with `runs/signoff.csv` (16 of 16 within 2%). Verdict: `SIGNOFF OPEN greigite_bdm (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, levels, faults`. `lock` is N/A because the clean checkout has no lock folder beside it to compare with. Its own checks all passed except `clock-report` (the core insertion window and SS skew, row `clock_insertion_core`).
- `signoff run signoff/greigite_bdm.toml --release` ran on the same build beside it (`--out build/signoff/release`). Verdict: `SIGNOFF FAIL greigite_bdm (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, levels, faults`. Under `--release` a pending row is no longer enough.
- Signed off by both runs: every function group (design, bench, coverage, mutants, gatesim), size, structure, crossings, equivalence and the final netlist against the RTL, placement, routing, DRC, LVS, parasitics, corners, setup in both modes at SS, TT and FF, clocks (clock-pin slew and port skew), exceptions, constraints, SDC, macros, power, the grid and IR drop, the rebuilt views, the goals and the record.
- Listed misses, each a row of [signoff/pending](signoff/pending):
  - Hold at FF: -1.0 ps on `plan_tdata[35]` into `writer/plan_data[35]`, in func and shift. Cause: the ECO chose the register that port budgets count from on placement estimates.
  - Slew at SS: 14 pins, worst 0.325 ns against 0.32. Cause: a slew-repair buffer that is an HB1xp67 delay cell in the layout, and an ECO buffer on 71 SE pins that the repair judged without its wire.
  - The core clock insertion window at SS and FF, and the skew at SS (89.6 ps against 80): see the row and doc/units/clock_tree.rst.
- The hand-off views of the release are in [views/](views/README.rst). The integration notes name what is open for chip integration.
