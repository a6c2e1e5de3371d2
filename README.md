# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros. **Release 1.0 (commit 9827cd6, run R12) is signed off.** It replaces the declaration at 2227994 (run R11, signed off too, whose flow took 34 minutes of CI), and the earlier ones at b6d7a40 and 4ba0e17. `make signoff` from a clean checkout of 9827cd6 with an empty build folder ended `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (the make target itself exits with an error, since one own check, the core clock report, fails), and `signoff run signoff/greigite_bdm.toml --release` on the same build ended `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`. The listed misses are own checks, not sign-off groups: the core clock's insertion window (280 to 350 ps), missed at SS by the frequency estimator's sinks (latest 383.4 ps) and at FF by the whole tree (206.9 to 280.8 ps), and the core clock's skew at SS, 91.9 ps against 80 (R11 met it with 77.6 ps).

![Run R12, final database of release 1.0: the 19 SRAM macros by kind, the standard-cell density and the core clock trunk (red), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The RTL is frozen at commit f325c98 (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. The final database is run R12's: the flow of 98bb858 (global placement without synthesis's buffers, and `repair_design` beside the kept output port buffers) from synthesis to GDS and views. R12 ran twice from an empty build folder, first on an Intel Xeon machine, whose final database gave the views and reports committed at 6964e4b, and then as the release reading of 9827cd6 on its replacement, an AMD EPYC (15 cores, 48 GB), eight threads both times; the second run gave every stage's figures again, and the LEF and the six Liberty models byte for byte. Figures below come from that release reading (`make signoff`, out folder `build/signoff/full`, and `--release`, out folder `build/signoff/release`; both runs gave the same figures) and the own checks that it ran, unless the row says otherwise. R11's (the earlier declaration, 2227994), R8a's, R7's, R6's and R5's are in [runs/closure.rst](runs/closure.rst) and [runs/route.rst](runs/route.rst).

| Target | Limit | R12 (release 1.0) | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | release reading (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass; the control survivor is proved equivalent by `make mutant-proof` | release reading (`mutants`), CI |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | release reading (`coverage`) |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | release reading (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | release reading (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved (6 of 6) | release reading (`rtl`) |
| Gate-level simulation of the final netlist | pass | pass (14 of 14 items) | release reading (`gatesim`) |
| Clock-domain crossings | listed schemes | 7 of 7 | release reading (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +32.5 / +276.7 / +345.8 ps (R11: +25.6 / +247.4 / +325.2) | release reading (`slack`) |
| Setup, shift, SS / TT / FF | met | +620.3 / +734.9 / +798.0 ps | release reading (`slack`) |
| Hold, func and shift, SS / TT / FF | met | +27.8 / +17.3 / +5.6 ps (R11: +23.5 / +10.9 / +1.1) | release reading (`slack`) |
| Hold cells | as few as the design needs | 2,025 cells, 206.4 um2 (R11: 1,960; R5: 8,444, 861.8 um2) | R12 ECO stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | clean at SS, TT and FF (worst slew 278.1 ps of 320 at SS); every port buffered | release reading (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,262 of 10,262 pins, latest 4,693.6 ps with the 2 ns input budget | R12 ECO stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 291.5 to 383.4 ps, skew 91.9 / 206.9 to 280.8 ps, skew 73.9 (window missed at both corners, skew at SS; listed) | own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 131.7 / 80.4 ps at most, skew 23.2 / 17.3 ps at most | own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | worst spread 93.2 ps and latest 466.7 ps at SS, 57.4 and 314.7 ps at FF; all eight pass | own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 47.6 ps at worst, `deskew/frame_data[98]`; 0 of 10,164 pins over (R11: 53.7 ps) | release reading (`clocks`) |
| Port skew of `core_clk` registers | 62.5 ps | 34.7 / 36.5 / 38.2 ps at SS / TT / FF | release reading (`clocks`) |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253); shift simulation on the final netlist passes | own checks |
| SLVT share of cells | 25% at most | 1,505 of 94,883 cells, 1.59% | own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.1% (31,850 of 61,153 um2), 1.396:1, 62,262 um2 | own layout figures |
| Routing, DRC, LVS | no marker, clean | 0 markers after the ECO route; `routing` 5 of 5 (wire length 639,717 um), `drc` 3 of 3 on 132 of the die's 660 windows (55,555 markers in 17 rules that stock blocks also break are not judged; the macros are black boxes), `lvs` 7 of 7 | release reading (`routing`, `drc`, `lvs`) |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.52% on each rail | release reading (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 94.6 mW, of which the SRAM macros' share is their Liberty estimate | release reading (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 2 ps at SS and FF on 12 arcs each without derates; with the block's derates the flat figures are up to 28.5 ps larger | `make port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |
| Hand-off views rebuilt against the committed ones | equal | 7 of 7 | release reading (`rebuilt`) |
| CI, clean checkout, empty HOME | passes, near 20 minutes | passes; 8.9 minutes alone on a clean clone of 9827cd6 on the present machine (global placement 437 s of it), 9.7 minutes on 988ac89 (the documents that declare the release); 15.4 minutes on 98bb858 on the earlier machine beside R12's ECO stage | CI on 9827cd6, 988ac89 and 98bb858 |

Closed in R12: CI near 20 minutes (global placement no longer rebuilds synthesis's buffer trees one net at a time), the port-buffer weakness that R12's first tree stage met (`RSZ-3006`; `repair_design` now runs beside the kept output port buffers), and no clock pin over the ECO's 58 ps at SS (R11: four, under 60 ps at TT). Earlier: hold and slew at every corner, setup at every corner, the clock-pin slew, the cause of the flow's optimistic clock timing, the power grid and static drop, the hand-off views, the Gray-bus report, the integration notes and the PHY lane view.

Open:
- `core_clk` insertion window at SS and FF, and the SS skew (row `clock_insertion_core` of [signoff/pending](signoff/pending), an own check): at SS the frequency estimator's sinks arrive up to 383.4 ps (33.4 ps late) and the skew is 91.9 ps; at FF every core path loses 86.3 to 118.3 ps from SS against the 70 ps that the window allows, so the window cannot hold at both corners. Three constructions of the tree have missed the window ([doc/units/clock_tree.rst](doc/units/clock_tree.rst)). The SS skew comes from the trunk net: its far end feeds the estimator's branches with 160 ps of slew, 15 to 17 ps later than the earliest sink's branch, and the tree stage's padding, judged on placement estimates, left those sinks late once routed ([runs/closure.rst](runs/closure.rst), R12). R11 met the skew with 77.6 ps. The fix (a split trunk, or padding judged on the trunk's routed delay) needs the flow rebuilt from the tree stage and a new release reading.
- Hold margin inside the block: the worst hold slack is 5.6 ps at FF (`writer/ram[3].memory/macro/wd_in[19]`). The sign-off command's help on closing reports that, in ASAP7, hold inside a block read 4 to 6 ps worse in flat timing at the top than alone; this block keeps about that much and no more, so the chip's flat timing may find hold misses inside the block. Not measured here: there is no top.
- The ECO estimates a far clock sink's arrival after its edit without the wire's resistance. See the ECO section of [doc/units/backend.rst](doc/units/backend.rst).
- `make signoff` from an empty build folder takes 3 hours 14 minutes on the present machine (AMD EPYC, eight threads: synthesis to the final database 2 hours 20 minutes, detailed routing 48.5 minutes, the ECO stage 65 minutes, GDS and views 19 minutes, the sign-off run 34 minutes), and took about six and a half hours on the earlier Intel Xeon machine.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On the present machine (AMD EPYC, 15 cores) a clean clone of 9827cd6, the release commit, with an empty HOME passed (`ci: 9 passed, 0 failed`) in 534 s (8.9 minutes) alone, after the release reading: global placement 437 s, then the early sign-off run 96 s beside the placement checks (41 s), with the mutant proof (118 s) and then the function sign-off groups (165 s) beside that chain. A clean clone of 988ac89 (the documents that declare the release, on top of 9827cd6) passed the same way in 583 s (9.7 minutes). On the earlier Intel Xeon machine a clean clone of 98bb858 with an empty HOME passed in 15.4 minutes beside R12's ECO stage (global placement 811 s of it), and one of R12's branch in 18.3 minutes beside R12's detailed route. Before R12's flow, whose global placement no longer rebuilds synthesis's buffer trees one net at a time on one thread, CI took 25.6 to 40.1 minutes (34.4 minutes on a clean clone of 2227994, the earlier declaration of release 1.0, beside a placement probe; 30.5 on 3c2394f; 29.3 on b79b6a4; 25.6 alone on 9df713d); those runs are in [runs/closure.rst](runs/closure.rst). Before 2227994 the ORFS synthesis make ran under CI's parallel make, which started two Yosys sessions on the same files, and the CI of 3dcb5f6 failed in synthesis there; it now runs with `-j1`.

## Build and views

`make signoff` builds every stage to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it. From an empty build folder, on the present machine (AMD EPYC, 15 cores, 48 GB) at eight threads, release 1.0's reading took 3 hours 14 minutes: synthesis 3 minutes, global placement 3.3, the tree 9, global route 7, detailed route 48.5 (36.4 GB at most), fill and extraction 2, the ECO stage, which routes the whole block again, 65 (39.4 GB at most), the final stage 1, GDS and views 19, and the sign-off run 34 beside `--release`. On the earlier Intel Xeon machine (2.0 GHz) the same flow took about six and a half hours, detailed routing about 2 hours and the ECO stage 2 hours 29 minutes.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier, and `make picture` draws the layout picture.

## Release

**Release 1.0 is commit 9827cd6 (run R12), signed off by both sign-off runs.** It replaces the declaration at 2227994 (run R11, signed off by both runs too, with the SS skew met, on the flow before R12's; its CI took 34.4 minutes), the one at b6d7a40 (R11's database; its synthesis make could start two Yosys sessions on the same files under a parallel make) and the first one at 4ba0e17 (R8a's database, `SIGNOFF OPEN` with misses in slack and electrical), whose readings are kept in [runs/closure.rst](runs/closure.rst). 9827cd6 holds R12's flow (98bb858) and the views and reports of R12's first run (6964e4b); the documents that name it as the release came after it.

- `make signoff` ran from a clean clone of 9827cd6 with an empty build folder, so every stage from synthesis on was built in the run. Out folder: `build/signoff/full`. It ran without `--record`, so the record check compared its figures with `runs/signoff.csv` (16 of 16 items within their tolerance). Verdict: `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`; the target exits with an error because the own check `clock-report` fails. The whole run took 3 hours 14 minutes, the sign-off run 34 minutes of it. `lock` is N/A because the clean checkout has no lock folder beside it to compare with. Its own checks all passed except `clock-report` (row `clock_insertion_core`).
- `signoff run signoff/greigite_bdm.toml --release` ran on the same build beside the sign-off run of `make signoff` (`--out build/signoff/release`, 34 minutes). Verdict: `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`.
- Both runs gave the same figures: setup slack +32.5 ps at SS, hold +5.6 ps at FF, cell area 12,684 um2, wire 639,717 um, power 94.6 mW. The rebuilt LEF and six Liberty models equal the committed ones (`rebuilt` 7 of 7).
- Signed off by both runs: every group that applies: every function group (design, bench, coverage, mutants, gatesim), size, structure, crossings, equivalence and the final netlist against the RTL, placement, routing, DRC, LVS, parasitics, corners, setup and hold in both modes at SS, TT and FF, electrical, clocks (clock-pin slew and port skew), exceptions, constraints, SDC, macros, power, the grid and IR drop, the rebuilt views, the goals and the record. Not applicable: `lock` (no lock folder beside a clean checkout), `frozen`, `antenna` (the kit has no antenna rules), `levels` (no hardened block inside) and `faults`.
- Listed misses, the row `clock_insertion_core` of [signoff/pending](signoff/pending), an own check: the core clock insertion window at SS (latest 383.4 ps against 350) and FF (206.9 to 280.8 ps against 280 to 350), and the core skew at SS (91.9 ps against 80; on max arrivals alone 76.3 ps). Cause of the window at FF: the kit's cell delays shrink from SS to FF by more than the 70 ps that the window leaves (doc/units/clock_tree.rst). Cause of the SS lateness and skew: the trunk net's far end and the tree stage's padding on placement estimates (runs/closure.rst, R12). Best figures: the SS skew 77.6 ps in R11 (2227994), the SS latest sink 366.5 ps in R7 and R8a, the FF earliest sink 206.9 ps in R12.
- Weaknesses listed beside it: the hold margin inside the block (5.6 ps at FF), and the ECO's far-sink estimate without wire resistance (see Open above).
- The hand-off views of the release are in [views/](views/README.rst). The integration notes name what is open for chip integration.
