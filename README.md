# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros. **Release 1.0 (commit 2227994) is signed off** (it replaces the declaration at b6d7a40, whose CI could fail in synthesis, and the first one at 4ba0e17, which was not signed off). `make signoff` from a clean checkout at that commit ended `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (the make target itself exits with an error, since one own check, the core clock report, fails), and `signoff run signoff/greigite_bdm.toml --release` on the same build ended `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`. The one listed miss is an own check, not a sign-off group: the core clock's insertion window (280 to 350 ps), missed at SS by its latest sink (369.6 ps, with 77.6 ps of spread, wider than the 70 ps window) and at FF by the whole tree (195.3 to 265.4 ps); the skew target is met at both corners.

![Run R11, final database of release 1.0: the 19 SRAM macros by kind, the standard-cell density and the core clock trunk (red), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The RTL is frozen at commit f325c98 (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. The final database is run R11's: the routed database that R10 rebuilt from an empty build folder at b79b6a4 (the same as R7's, whose scripts are unchanged since), taken through the ECO stage at 3c2394f, the final stage, GDS and views; its views were committed at e08fdbf, and the release commit 2227994 builds the same database (every stage's content stamp matches). 2227994 differs from b6d7a40 only in running the ORFS synthesis make serially: ORFS names `1_2_yosys.v` and `1_2_yosys.sdc` as two targets of one rule, so under CI's parallel make two Yosys sessions wrote the same files at once, and the CI of 3dcb5f6 failed there. The netlist that one session writes is the same as before, but for the source-path attributes. Figures below come from the release's sign-off run (`make signoff`, out folder `build/signoff/full`, and `--release`, out folder `build/signoff/release`) and the own checks that it ran, unless the row says otherwise; R8a's (release 1.0's first declaration, 4ba0e17), R7's, R6's and R5's are in [runs/closure.rst](runs/closure.rst) and [runs/route.rst](runs/route.rst).

| Target | Limit | R11 (release 1.0) | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | release run (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass; the control survivor is proved equivalent by `make mutant-proof` | release run (`mutants`), CI |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | release run (`coverage`) |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | release run (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | release run (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved | release run (`rtl`) |
| Gate-level simulation of the final netlist | pass | pass (14 of 14 items) | release run (`gatesim`) |
| Clock-domain crossings | listed schemes | 7 of 7 | release run (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +25.6 / +247.4 / +325.2 ps | release run (`slack`) |
| Setup, shift, SS / TT / FF | met | +610.7 / +730.5 / +794.5 ps | release run (`slack`) |
| Hold, func and shift, SS / TT / FF | met | +23.5 / +10.9 / +1.1 ps (R8a: -1.0 ps at FF on `plan_tdata[35]`) | release run (`slack`) |
| Hold cells | as few as the design needs | 1,960 cells, 199.7 um2 (R5: 8,444, 861.8 um2) | R11 final stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | clean at SS, TT and FF (R8a: 14 slew pins over at SS); every port buffered | release run (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,262 of 10,262 pins, latest 5,100.0 ps with the 2 ns input budget | R11 final stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 292.0 to 369.6 ps, skew 77.6 / 195.3 to 265.4 ps, skew 70.1 (window missed at both corners, listed; skew met) | own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 134.3 / 81.6 ps at most, skew 21.9 / 16.1 ps at most | own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | worst spread 114.0 ps and latest 484.9 ps at SS, 66.4 and 324.1 ps at FF; all eight pass | own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 53.7 ps at worst, `writer/plan_data[35]` (R7: 60.9 ps on one pin; R10's ECO, probe: 62.8 ps) | release run (`clocks`; worst pin read from its timing table) |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253); shift simulation on the final netlist passes | own checks |
| SLVT share of cells | 25% at most | 1,556 of 95,860 cells, 1.62% | own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.2% (31,922 of 61,153 um2), 1.396:1, 62,262 um2 | own layout figures |
| Routing, DRC, LVS | no marker, clean | 0 markers after the ECO route; `routing` 5 of 5 (wire length 650,740 um), `drc` 3 of 3 on 132 of the die's 660 windows (55,153 markers in 19 rules that stock blocks also break are not judged; the macros are black boxes), `lvs` 7 of 7 | release run (`routing`, `drc`, `lvs`) |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.52% on each rail | release run (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 94.8 mW, of which the SRAM macros' share is their Liberty estimate | release run (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 1.2 ps at SS and FF without derates; with the block's derates the flat figures are up to 28 ps larger | `make port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |
| Hand-off views rebuilt against the committed ones | equal | 7 of 7 | release run (`rebuilt`) |
| CI, clean checkout, empty HOME | passes, near 20 minutes | passes; on this machine 34.4 minutes on a clean clone of 2227994 beside a four-thread placement probe (synthesis, floorplan and global placement 31.8 minutes of it), 32.4 minutes on b8ed6a8 (documents on top of 2227994) beside R12's tree and global-route stages, 30.5 minutes on 3c2394f beside R11's ECO; 25.6 minutes alone on an earlier machine (9df713d); not near 20 (open) | CI on 2227994, b8ed6a8, 3c2394f and 9df713d |

Closed in R11: hold at every corner (R8a: -1.0 ps at FF on `plan_tdata[35]`; the ECO now reads the constraints again after its extraction), slew at every corner (R8a: 14 pins at SS; the ECO's repair keeps 30% of margin, takes no delay cell as a buffer and judges each edited net with a wire load), the core clock skew at SS (77.6 ps; the far clock sink's buffer is now a sibling of its old leaf, beside it), and the ECO stage as the last scripted stage without a stop on `DRT-1231` (every net is routed again from its guides). Earlier (R8 and before): setup at every corner, the clock-pin slew, the cause of the flow's optimistic clock timing, the power grid and static drop, the hand-off views, the Gray-bus report, the integration notes and the PHY lane view.

Open:
- Head of the repository after the release (98bb858 and 6964e4b): the flow of R12 is merged (global placement without synthesis's buffers; `repair_design` beside the kept output port buffers), and `views/`, `runs/port_timing.txt`, `runs/gray_report.txt`, `runs/lane_pins.rst` and `runs/layout.png` are R12's, from its final database. R12's ECO stage ran on its routed database (2 hours 29 minutes; 367 cells added, 692 nets changed; router markers 24,266, 2,749, 1,686, 19, 1, 1, 0), and its table shows setup and hold met in func and shift at SS and FF, hold cells 2,025 (206.4 um2), and no clock pin over 58 ps at SS. Own clock report on R12's final SPEF: core_clk SS 291.5 to 383.4 ps (skew 91.9 ps, over the 80 ps target: the estimator's sinks arrive up to 13.8 ps later than in R11), FF 206.9 to 280.8 ps (skew 73.9); lanes SS at most 131.7 ps. Gray buses: all eight pass, worst spread 93.2 ps and latest 466.7 ps at SS. Wire length 639,717 um from final.def. CI on a clean clone of 98bb858 with an empty HOME passed (9 of 9) in 921 s (15.4 minutes), beside R12's ECO stage; global placement took 811 s of it. A release reading of 6964e4b on R12's build (make signoff and `--release`) was started and had not ended when this was written, so release 1.0 stays at 2227994 (R11), and the tile that the head's flow builds (R12) has no sign-off verdict yet.
- `core_clk` insertion window at SS and FF (row `clock_insertion_core` of [signoff/pending](signoff/pending), an own check): at SS the latest sink, `estimator/correlator/product_first`, arrives at 369.6 ps, 19.6 ps late, and the spread of 77.6 ps is wider than the 70 ps window; at FF every core path loses 90.9 to 117.2 ps from SS against the 70 ps that the window allows, so the window cannot hold at both corners. Three constructions of the tree have missed it ([doc/units/clock_tree.rst](doc/units/clock_tree.rst)).
- CI takes 34.4 minutes on this machine (2227994, beside a placement probe) and took 25.6 minutes alone on the earlier machine, against the 20 minutes aimed for. A timed probe of the flow's global placement (four threads, on R10's floorplan) found the cause: the placer's first timing-driven pass strips and rebuilds every buffer tree, one net at a time on one thread, and took about 1,000 of the stage's 1,341 s while it removed 8,047 buffers and inserted 2,616. A second probe removed synthesis's 7,083 buffers before placement: the stage took 511 s, and the placed `core_clk` slack at SS with ideal clocks was +29.3 ps against +30.8 ps. That change alters the placement and every stage after it, so it is not in release 1.0 and not in this repository's flow. It is run as R12 outside the release, with the output port buffers released while `repair_design` runs (the weakness below). In R12 global placement took 8 minutes at eight threads, the tree stage ended with worst setup slack +30.5 ps and hold +4.9 ps in its own report on placement estimates (R10: +30.2 and +4.6), and global route with repair ended with setup and hold met in func (as R10's did). R12's detailed route ended with no marker (23,992 after the first pass, 2,569 after the second; 1 hour 59 minutes). Routed and extracted, setup is met in func and shift and hold misses by 27.3 ps (TNS -124.6 ps; R10 before its ECO: -12.8 ps, TNS -386.3 ps), which is what the ECO stage repairs. CI on a clean clone of R12's scripts passed (9 of 9) in 18.3 minutes, beside R12's detailed route, with the chain of synthesis, floorplan and global placement at 15.6 minutes. R12's ECO stage, final stage, sign-off and a release reading of its own have not run; only those would bring the change in.
- The ECO estimates a far clock sink's arrival after its edit without the wire's resistance, and four sinks of `core_clk_leaf_579` stay over the flow's 58 ps at SS (58.5 ps at worst in the sign-off run's SS table; the limit is 60 ps at TT, where they read 53.7 ps at worst). See the ECO section of [doc/units/backend.rst](doc/units/backend.rst).
- A weakness that R12 found in the flow: from global placement on the port buffers are kept from edits, and `repair_design` stops (`RSZ-3006`) where it would put a buffer in front of a kept output port buffer. Release 1.0's run never met it; R12's tree stage did, on an INVx1 106 um from the buffer of `rpt_tdata[17]`. R12's scripts release the output port buffers while `repair_design` runs; release 1.0's flow does not.
- On this machine (a 2.0 GHz Xeon) detailed routing takes 1 hour 55 minutes and the ECO stage, which routes the whole block again, about 2 hours; `make signoff` from an empty build folder takes about six and a half hours (synthesis to fill 3 hours, the ECO stage 2 hours 5 minutes, final stage, GDS and views 21 minutes, the sign-off run about an hour).

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On a clean clone of 2227994 with an empty HOME it passed (`ci: 9 passed, 0 failed`) in 34.4 minutes beside a four-thread placement probe; synthesis, floorplan and global placement took 31.8 minutes of it (synthesis 6.5 minutes, the floorplan 1 minute, global placement about 24). Before 2227994 the synthesis make ran under CI's parallel make, which started two Yosys sessions on the same files, and the CI of 3dcb5f6 failed in synthesis there. On a clean checkout of 9df713d (the release's documents on top of 4ba0e17) with an empty HOME it passed (`ci: 9 passed, 0 failed`) in 25.6 minutes, 23.9 of them in synthesis, floorplan and global placement; on the release commit 4ba0e17, run with `CI_JOBS=4` beside the two sign-off runs, it passed in 29.9 minutes. On b79b6a4, on R10's slower machine beside R10's flow, a clean clone with an empty HOME passed in 29.3 minutes. On this machine, a clean clone of 3c2394f passed in 30.5 minutes beside R11's ECO stage, and one of b6d7a40 (the first commit declared as the signed-off release), run with `CI_JOBS=4` beside the two sign-off runs, passed in 40.1 minutes (synthesis, floorplan and global placement 36.4 minutes of it); the mutation proof took 309 s there, over the 170 s budget that the writer's proof had before b6d7a40. On cc931cb, alone, its longest chain (synthesis, floorplan, global placement in 23.8 minutes, then the early sign-off run) took about 27 minutes, against the 20 minutes aimed for. Synthesis and timing-driven global placement of about 93,000 cells take about 24 of those minutes, and most of placement is one pass of the placer's rebuffering, which runs on one thread.

## Build and views

`make signoff` builds every stage to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it. From an empty build folder the flow took about three and a half hours to the views on eight threads up to R8, and the sign-off run about an hour more; detailed routing took about 65 minutes and 36 GB. On R10's and R11's machine (a 2.0 GHz Xeon) synthesis to the filled database took 3 hours, 1 hour 55 minutes of it in detailed routing; the ECO stage, which routes the whole block again, took 2 hours 19 minutes in R10 and 2 hours 5 minutes in R11, at 39.9 GB at most; the final stage, GDS and views 21 minutes; and the release reading about 70 minutes.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier, and `make picture` draws the layout picture.

## Release

**Release 1.0 is commit 2227994, signed off by both sign-off runs.** It replaces the declaration at b6d7a40 (the same database and the same verdicts; its synthesis make could start two Yosys sessions on the same files under a parallel make, and the CI of 3dcb5f6 failed there) and the first one at 4ba0e17 (R8a's database, `SIGNOFF OPEN` with misses in slack and electrical), whose readings are kept in [runs/closure.rst](runs/closure.rst).

- `make signoff` ran from a clean checkout of 2227994 whose build folder held R11's stages. Every content stamp matched, so no stage was redone, and the sign-off run read R11's final database. Out folder: `build/signoff/full`. It ran without `--record`, so the record check compared its figures with `runs/signoff.csv` (16 of 16 items passed). Verdict: `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`; the target exits with an error because the own check `clock-report` fails. The run took 71 minutes. `lock` is N/A because the clean checkout has no lock folder beside it to compare with. Its own checks all passed except `clock-report` (the core insertion window, row `clock_insertion_core`).
- `signoff run signoff/greigite_bdm.toml --release` ran on the same build beside it (`--out build/signoff/release`, 66 minutes). Verdict: `SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults`.
- The figures of both runs equal those of the reading at b6d7a40 (setup slack 25.6 ps at SS, hold 1.1 ps at FF, wire 650,740 um, power 94.8 mW; core clock 292.0 to 369.6 ps at SS and 195.3 to 265.4 ps at FF).
- Signed off by both runs: every group that applies: every function group (design, bench, coverage, mutants, gatesim), size, structure, crossings, equivalence and the final netlist against the RTL, placement, routing, DRC, LVS, parasitics, corners, setup and hold in both modes at SS, TT and FF, electrical, clocks (clock-pin slew and port skew), exceptions, constraints, SDC, macros, power, the grid and IR drop, the rebuilt views, the goals and the record. Not applicable: `lock` (no lock folder beside a clean checkout), `frozen`, `antenna` (the kit has no antenna rules), `levels` (no hardened block inside) and `faults`.
- Listed miss, a row of [signoff/pending](signoff/pending): the core clock insertion window at SS and FF (an own check; the skew is met at both corners). See the row and doc/units/clock_tree.rst.
- The reading at b6d7a40 gave the same verdicts (81 and 77 minutes). Two earlier readings were stopped before their end: at e08fdbf (slack and electrical failed only on the two pending rows of 4ba0e17 that R11 no longer misses, taken out at b91b646), and at b91b646 (its CI failed in `make mutant-proof`, whose proof ran out of its 170 s budget beside the sign-off runs; b6d7a40 gave it 900 s). See [runs/closure.rst](runs/closure.rst).
- The hand-off views of the release are in [views/](views/README.rst). The integration notes name what is open for chip integration.
