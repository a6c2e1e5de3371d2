# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

## Release 1.3 (run R16): built, not signed off

The head's RTL carries register-map revision 1 and three mends (design review rows R16-1 to R16-3): the eight burst buffers are one pool shared by the carriers, so every burst inside the traffic contract is demodulated; a link that sees every lane receive a PHY restart's /K/ words after a failure waits for that restart's ILAS instead of asking for another restart; and `arm` rises again only after every lane has sampled it low. Each mend has tests that fail on release 1.2's RTL and pass on the head's: bench runs `workload`, `restart_latency`, `lane_pulses` and `lane_clocks`, writer unit case `contract`, and link unit cases `restart_surplus`, `restart_surplus_skewed`, `lane_resets_all` and `power_up_states`. The `scan_en` target is now an own check that fails on a miss (`scan-enable`, with `scan-enable-bad`), and the floorplan check's frozen phase judges the routed utilization on `final.def` in `make signoff` (`floorplan-check-frozen`).

Run R16 is a clean clone of 27a7615 with an empty build folder, eight threads: synthesis 99,460 cells (release 1.1: 94,012), global placement 52.3%, 0 global-route overflow, 0 markers after both detailed routes, routed utilization 53.5% (`layout_figures.py`). `make signoff SIGNOFF_ARGS=--record JOBS=7` on it (sources of ec165b0, which adds R16's views) ended `SIGNOFF FAIL greigite_bdm: 28 passed; failed: electrical` (record written, not compared): setup +40.8 ps and hold +11.8 ps at worst, wire 776,280 um, power 95.6 mW; `electrical` failed on 2 pins of one net over the 320 ps slew limit at SS (324.0 and 320.2 ps). The own checks pass except `clock-report` (the listed core insertion window). **Release 1.3 is therefore not signed off.** The fix of the slew miss is committed in the final stage (rows in [signoff/pending](signoff/pending)) and was checked on a copy of R16's repair-stage database (303.9 and 300.0 ps), but the final stage, GDS, views and sign-off have not been run again with it; that, then `--release`, is the open work. `views/` holds R16's views from before that fix.

Revision 1's patch and metal-only scripts stay in [eco/rev1](eco/rev1) and run at commit 1cd15b5 (release 1.2); the head's build and CI no longer include them. The sections below describe releases 1.1 and 1.2, whose figures come from runs R13 and R15; they are not release 1.3's.

![Run R16, final database (before the final stage's slew swap): the 19 SRAM macros by kind, the standard-cell density, the core clock's root, feed, H-tree and branch nets (red), the 51 spare-cell clusters (yellow), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The RTL of release 1.1 is frozen at commit f325c98 (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. **Release 1.1 is commit df6c0ab (run R13), signed off by both sign-off runs** (see Release). Its final database is run R13's: the flow of b37b77c, with the fold of 96e3c95, eight threads, on the present machine (AMD EPYC, 15 cores, 48 GB). R13 changes three stages against R12's flow: the tree stage distributes `core_clk` by an H-tree from a feed buffer to 16 taps and pads its branch items on a trial global route ([doc/units/clock_tree.rst](doc/units/clock_tree.rst)); global placement ends with 51 spare-cell clusters on a 27 um grid (spare cells section of [doc/units/backend.rst](doc/units/backend.rst)); and hold is repaired with 10 ps of margin at global route and 15 ps on the routed database. Figures below come from release 1.1's reading: `make signoff` on a clean clone of df6c0ab beside the locked limits with an empty build folder (out folder `build/signoff/full`) and the own checks beside it, unless the row says otherwise. They equal, figure for figure, those of R13's first sign-off run (`--record`, on a build that started from R12's synthesis and floorplan at b37b77c), and the rebuilt views, port timing, Gray report and lane pin table equal the committed ones byte for byte. R12's (release 1.0) are in the same rows in parentheses, and all earlier runs are in [runs/closure.rst](runs/closure.rst) and [runs/route.rst](runs/route.rst). Release 1.2 (register-map revision 1, a metal-only change on release 1.1's spare cells) is run R15 (R14 was its first try); its figures are in the Release section beside release 1.1's, and what is open is listed below.

| Target | Limit | R13 (release 1.1) | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | release 1.1 sign-off run (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass; the control survivor is proved equivalent by `make mutant-proof` | release 1.1 sign-off run (`mutants`), CI |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | release 1.1 sign-off run (`coverage`) |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | release 1.1 sign-off run (`size`) |
| Equivalence, final to synthesized netlist | proved | proved, spare cells in | release 1.1 sign-off run (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved (6 of 6) | release 1.1 sign-off run (`rtl`) |
| Gate-level simulation of the final netlist | pass | pass (14 of 14 items) | release 1.1 sign-off run (`gatesim`) |
| Clock-domain crossings | listed schemes | 7 of 7 | release 1.1 sign-off run (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +44.0 / +292.6 / +356.4 ps (R12: +32.5 / +276.7 / +345.8) | release 1.1 sign-off run (`slack`) |
| Setup, shift, SS / TT / FF | met | +623.0 / +737.2 / +800.4 ps | release 1.1 sign-off run (`slack`) |
| Hold, func and shift, SS / TT / FF | met; at least +10 ps left for the chip's flat timing | +38.1 / +22.8 / +12.9 ps (R12: +27.8 / +17.3 / +5.6) | release 1.1 sign-off run (`slack`) |
| Hold cells | as few as the design needs | 2,236 cells, 228.1 um2 (R12: 2,025, 206.4 um2) | R13 repair stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | clean at SS, TT and FF (worst slew 244.7 ps of 320 at SS); every port buffered | release 1.1 sign-off run (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,292 of 10,292 pins, latest 4,664.0 ps with the 2 ns input budget | R13 repair stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 313.6 to 368.6 ps, skew 55.0 / 214.2 to 255.4 ps, skew 41.2 (skew met at both corners; window missed at both, listed) (R12: skew 91.9 / 73.9) | own clock report, extracted |
| Core clock tree nets (root, feed, H-tree, branch) | 80 ps of slew at SS (clock-tree section) | 56.9 ps at most, 64 nets | tree-net report on the final database ([runs/closure.rst](runs/closure.rst)) |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 131.9 / 80.5 ps at most, skew 23.2 / 17.1 ps at most | own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | worst spread 95.1 ps and latest 471.7 ps at SS, 55.8 and 301.3 ps at FF; all eight pass | own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 54.2 ps at worst, the spare flop `spare_46_dffhqnx1_0`; 0 of 10,266 pins over (R12: 47.6 ps) | release 1.1 sign-off run (`clocks`) |
| Port skew of `core_clk` registers | 62.5 ps | 18.3 / 15.0 / 13.4 ps at SS / TT / FF (R12: 34.7 / 36.5 / 38.2) | release 1.1 sign-off run (`clocks`) |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253); shift simulation on the final netlist passes | own checks |
| Spare cells | about 1% of the standard-cell area, clusters at most about 40 um apart | 51 clusters on a 27 um grid, 1,224 cells, 130.1 um2 (1.0%) | R13 global placement |
| SLVT share of cells | 25% at most | 1,556 of 96,388 cells, 1.61% | own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.4% (32,064 of 61,153 um2), 1.396:1, 62,262 um2 | own layout figures |
| Routing, DRC, LVS | no marker, clean | 0 markers after the repair stage's route; `routing` 5 of 5 (wire length 638,161 um), `drc` 3 of 3 on 132 of the die's 660 windows (55,870 markers in 19 rules that stock blocks also break are not judged; the macros are black boxes), `lvs` 7 of 7 | release 1.1 sign-off run (`routing`, `drc`, `lvs`) |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.52% on each rail | release 1.1 sign-off run (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 95.8 mW (R12: 94.6), of which the SRAM macros' share is their Liberty estimate | release 1.1 sign-off run (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 2 ps at SS and FF on 12 arcs each without derates; with the block's derates the flat figures are up to 27.9 ps larger | `make port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |
| Hand-off views rebuilt against the committed ones | equal | 7 of 7 | release 1.1 sign-off run (`rebuilt`) |
| CI, clean checkout, empty HOME | passes, near 20 minutes | passes; 10.7 minutes on a clean clone of 1cd15b5 (13 of 13, beside release 1.2's views), 8.3 minutes on a clean clone of 6d7c409 and 8.9 on 6b1b827 (13 checks, revision 1's mutant proof, function groups and unit tests included), beside other runs; 5.8 minutes alone on fdcd772 | CI on 1cd15b5, 6d7c409, 6b1b827 and fdcd772 |

Closed in R13, now release 1.1: the core clock skew at SS (55.0 ps against R12's 91.9), the hold margin inside the block (12.9 ps at FF against 5.6), and spare cells for metal-only changes. The routed-database repair stage (`make eco`) is now documented for what it is, a repair followed by a second detailed route of the whole block ([doc/units/backend.rst](doc/units/backend.rst)). Earlier: CI near 20 minutes, setup and hold at every corner, the clock-pin slew, the power grid and static drop, the hand-off views, the Gray-bus report, the integration notes and the PHY lane view.

Open:
- Release 1.2's metal-only change is routed by an incremental detailed route that still loads and sweeps the whole block in its first two passes (39.2 GB at most, 44.7 minutes of detailed route in its reading against 36.8 in R15 on the development build), so it cannot run beside another large job, and its time does not follow the 152 nets it reroutes.
- `core_clk` insertion window at SS and FF (row `clock_insertion_core` of [signoff/pending](signoff/pending), an own check): the latest sink arrives at 368.6 ps at SS, and at FF every core path loses 100.3 to 117.5 ps from SS against the 70 ps that the window allows, so the window cannot hold at both corners. Four constructions of the tree have missed it ([doc/units/clock_tree.rst](doc/units/clock_tree.rst)).
- The spare flops join the nearest clock leaf, up to 73 um away; five of them needed a leaf of their own in the repair stage, and the worst clock pin at TT is a spare flop (54.2 ps, under 60). A spare cluster far from any leaf should get a leaf of its own in the tree stage (design review row R13-4).
- The H-tree's third-level nets carry 3 to 11 branch buffers, and the moves off macros unmatch two arms, so its branch inputs arrive over about 20 ps at SS; the branch padding takes that up (design review rows R13-5 and R13-6).
- The repair stage estimates a far clock sink's arrival after its edit without the wire's resistance, and prints no arrival for a sink without a data path (the spare flops). See [doc/units/backend.rst](doc/units/backend.rst).
- The repair stage routes the whole block a second time (44 minutes of route in R13, 74 minutes for the whole stage in release 1.1's reading).
- `make signoff` from an empty build folder takes about 3 hours 15 minutes on the present machine when it runs alone (release 1.0's reading); release 1.1's took 4 hours 48 minutes of wall time with a restart (see Release and Build and views).

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` (the head, and release 1.1 at df6c0ab) or `signoff run signoff/greigite_bdm_rev1.toml` (release 1.2, at 1cd15b5) counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case, and the survivor's proof fails as it must on a writer whose `LANE_ERRORS` clear decodes 0x07. A clean clone of 4221359 (release 1.3's RTL and checks) with an empty HOME passed (`ci: 9 passed, 0 failed`) in 586 s (9.8 minutes) beside R16's layout. The runs below are of earlier heads, when CI also ran revision 1's patched copy. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On the present machine (AMD EPYC, 15 cores) a clean clone of 1cd15b5 (release 1.2) with an empty HOME passed (`ci: 13 passed, 0 failed`) in 642 s (10.7 minutes) beside release 1.2's views. A clean clone of 6b1b827 with an empty HOME passed (`ci: 13 passed, 0 failed`) in 531 s (8.9 minutes) beside a sign-off run: global placement 451 s, revision 1's mutant proof 105 s beside release 1.1's 98 s, revision 1's function groups 156 s. A clean clone of ab7657f (release 1.1 declared, revision 1's checks in CI) with an empty HOME passed (`ci: 11 passed, 0 failed`) in 698 s (11.6 minutes) beside release 1.2's ECO session: global placement 598 s, the early sign-off run 100 s, revision 1's function groups 181 s after release 1.1's 180 s, and both unit suites 48 s. A clean clone of fdcd772 (R13's flow, views and records) passed (`ci: 9 passed, 0 failed`) alone in 345 s (5.8 minutes): global placement 290 s, then the early sign-off run 55 s beside the placement checks (25 s), with the mutant proof (58 s) and then the function sign-off groups (121 s) beside that chain. A clean clone of b37b77c passed in 483 s (8.1 minutes) beside R13's global-route stage. A clean clone of 9827cd6, release 1.0, passed alone in 534 s (8.9 minutes). Before R12's flow, whose global placement no longer rebuilds synthesis's buffer trees one net at a time on one thread, CI took 25.6 to 40.1 minutes; those runs are in [runs/closure.rst](runs/closure.rst). The spare cells are placed inside the global-placement stage, so CI's early sign-off run and floorplan check judge them too.

## Build and views

`make signoff` builds every stage of the head to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. R16 at eight threads: synthesis to global placement 7 minutes, the tree 11, global route 12, detailed route 57 (52 of routing, 38.4 GB at most), fill and extraction 1.5, the repair stage 62 (its route 49 minutes, 41.4 GB at most), the final stage 6, GDS and views 21, and the sign-off run 39 beside the own checks. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it. R13, from global placement on, at eight threads on the present machine (AMD EPYC, 15 cores, 48 GB): global placement 3.3 minutes, the tree 8 (its trial global route and branch padding included), global route 7, detailed route 51 (36.8 GB at most), fill and extraction 4.5, the routed-database repair stage (`make eco`: slew, setup and hold repair on the extracted layout, then every net's wires taken off and the whole block routed again) 59 (its route 44 minutes, 39.3 GB at most), the final stage 4.5, GDS and views 15, and the sign-off run 33 beside the own checks. Release 1.0's reading from an empty build folder took 3 hours 14 minutes on this machine (synthesis 3 minutes) and about six and a half hours on the earlier Intel Xeon machine.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

At commit 1cd15b5, release 1.2's targets are in [eco/rev1/eco.mk](eco/rev1/eco.mk): `make rev1-source` (the patched copy in `build/rev1/src`), `make rev1-synth`, `make rev1-units`, `make rev1-function`, `make rev1-eco` (the metal-only change on `build/flow/final.odb`, written to `build/rev1/flow`), `make rev1-gds`, `make rev1-views`, `make rev1-mutant-proof` and `make rev1-signoff` (what `make signoff` runs). On release 1.1's database at eight threads, `rev1-eco` took 42.9 minutes (36.8 of detailed route; R14's took 38.6, 38.9 GB at most), `rev1-gds` and `rev1-views` 26 together, and the sign-off run 47 beside the own checks (R15, with a clean-clone build's early stages beside it).

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier, and `make picture` draws the layout picture.

## Release

**Release 1.1 is commit df6c0ab (run R13), signed off by both sign-off runs.** A clean clone of df6c0ab, placed beside the locked limits as CI's checkout is (so that `lock` is judged), ran `make signoff` with an empty build folder, without `--record`, and ended `SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` (`record` 16 of 16 within 2% of `runs/signoff.csv`). `signoff run signoff/greigite_bdm.toml --release --out build/signoff/release` on the same build ended `SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` (52 minutes). The figures of both runs equal those of R13's first sign-off run, and the rebuilt LEF, six Liberty models, port timing, Gray report and lane pin table equal the committed ones byte for byte. Its listed miss is the own check `clock-report`, the core insertion window (row `clock_insertion_core`), so `make signoff` exits with an error after the sign-off verdict. The build took 4 hours 48 minutes of wall time: the detailed route was stopped once by the machine's memory, when side jobs beside it took the last free gigabytes, and the same make resumed from the global-route database; the sign-off run took 51 minutes beside the `--release` run. The record is in [runs/closure.rst](runs/closure.rst) (R13, release 1.1's reading). To rebuild release 1.1 alone: `git clone` the repository, `git checkout df6c0ab`, and `make signoff` with an empty build folder. 

Release 1.0 is commit 9827cd6 (run R12), signed off the same way (`SIGNOFF PASS greigite_bdm: 29 passed; not applicable: lock, frozen, antenna, levels, faults` in both runs, 3 hours 14 minutes from an empty build folder). To rebuild it: `git checkout 9827cd6` and `make signoff` with an empty build folder; its views are the ones committed at that commit. Earlier declarations at 2227994 (R11), b6d7a40 and 4ba0e17 and their readings are kept in the same record.

**Release 1.2 is commit 1cd15b5 (register-map revision 1, run R15), signed off by both sign-off runs.** A clean clone (of 92bc09b, fast-forwarded to 1cd15b5 during release 1.1's detailed route, before any stage that reads the files 1cd15b5 changes), beside the locked limits (so that `lock` is judged), ran `make signoff` with an empty build folder, which rebuilt release 1.1's database first (synthesis to the final stage in 3 hours 11 minutes of work, plus 36 minutes held after global route while another sign-off run ended; its route and repair reports equal those of release 1.1's reading), then the change (51.9 minutes), its GDS and views (21 minutes), at eight threads, and the sign-off run with `JOBS=7` (53 minutes beside the own checks), without `--record`: `SIGNOFF PASS greigite_bdm_rev1: 31 passed; not applicable: antenna, levels, faults` (`lock`, `frozen` and `record`, 16 of 16 within 2% of `runs/signoff.csv`, judged). `signoff run signoff/greigite_bdm_rev1.toml --release -j 7 --out build/signoff/release` on the same build, beside it, ended `SIGNOFF PASS greigite_bdm_rev1: 31 passed; not applicable: antenna, levels, faults` (49 minutes). Every figure in the table below came out equal in both runs and in R15's run on the development build, and the rebuilt LEF and six models equal the committed `views/rev1` (`rebuilt` 7 of 7). The own checks pass but `clock-report` (the listed window), so `make signoff` exits with an error after the verdict. The record is in [runs/closure.rst](runs/closure.rst) (R15, release 1.2's reading).

The change: `ID` reads 0x6B0D_01nn (revision byte 1) and a read of `LANE_ERRORS` clears the counts it returns, an error in the read's cycle counted after it (Registers section of [doc/interface.rst](doc/interface.rst)); the RTL, model, testbench and unit-test change is [eco/rev1/rev1.patch](eco/rev1/rev1.patch), and the bench's new `lane_errors` run fails on release 1.1's RTL and passes on revision 1's. [eco/rev1/patch.tcl](eco/rev1/patch.tcl) (scripts of ff64d1f) wires it into release 1.1's final database. Figures from release 1.2's reading unless the line says otherwise:

- Spares used: 73 of 918 free gates: 14 INVx1, 7 INVx2, 21 NOR2x1, 4 NAND2x1, 16 AO22x1, 4 AOI21x1 and 7 BUFx4f, each 3.5 to 59.6 um from the centre of its loads; every cone was built from spares. The clear inverter drives one cluster buffer, which drives the clear trunk.
- Route: 152 nets lost their wires and were routed again (151 whose pins changed, and one that DRT-1231 named on an earlier try); 0 markers after four passes (551, 34, 29, 0); detailed route 44.7 minutes, stage 51.9 minutes (39.2 GB at most), against the whole-block route stage's 65 minutes (R15 on the development build: 36.8 and 42.9). `frozen` counts 216 nets rerouted: the router's repair passes ripped up and rerouted 64 more beside them.
- `frozen`: 5 of 5 (base layers, pins, pin order, outline, clock tree: 0 changes each); cells added 0, removed 0, resized 0, moved 0.
- Sign-off: `equiv` and `rtl` prove the patched layout against revision 1's synthesis (94,052 cells) and RTL; `gatesim` 16 of 16 runs the patched netlist with the new `lane_errors` run; `electrical` 13 of 13 (worst slew 244.7 ps of 320 at SS); `routing` (0 router markers, 641,663 um), `drc` and `lvs` pass. R15's first sign-off run, on the development build at 92bc09b, passed every group's checks but failed on two pending rows (R14's clear-net slew miss) with nothing left under them; 1cd15b5 removes them.

| Sign-off figure | Release 1.1 (R13, its reading) | Release 1.2 (R15, its reading) |
|---|---|---|
| Setup, func, SS / TT / FF | +44.0 / +292.6 / +356.4 ps | +44.0 / +291.7 / +355.6 ps |
| Setup, shift, SS / TT / FF | +623.0 / +737.2 / +800.4 ps | +622.8 / +737.1 / +800.3 ps |
| Hold, func, SS / TT / FF | +38.1 / +22.8 / +12.9 ps | +38.1 / +22.8 / +12.9 ps |
| Hold, shift, SS / TT / FF | +38.1 / +22.8 / +12.9 ps | +38.1 / +22.8 / +12.9 ps |
| Slew at SS, worst | 244.7 ps of 320 | 244.7 ps of 320 |
| Core clock, SS / FF | 313.6 to 368.6 ps, skew 55.0 / 214.2 to 255.4, skew 41.2 | 313.8 to 368.8 ps, skew 55.0 / 214.4 to 255.5, skew 41.1 |
| Wire length, power, IR drop | 638,161 um, 95.8 mW, 1.52% | 641,663 um, 95.8 mW, 1.52% |
| Verdict | `SIGNOFF PASS` (both runs, clean clone) | `SIGNOFF PASS` (both runs, clean clone) |

R14, the first try, failed `electrical` on the clear net (480.8 ps of slew at SS, one spare INVx1 driving the whole trunk) and counted 4 tie cells removed; its figures are in [runs/closure.rst](runs/closure.rst). Release 1.2's views are in [views/rev1](views/README.rst): the LEF is byte-equal to release 1.1's, and the models move by at most 4.0 ps ([doc/integration.rst](doc/integration.rst)). To rebuild release 1.1 alone: `git checkout df6c0ab` and `make signoff` with an empty build folder.

- The hand-off views of R16 (release 1.3, not signed off) are in [views/](views/README.rst), release 1.2's (R15) in [views/rev1](views/README.rst); release 1.1's are those committed at df6c0ab. The integration notes name what is open for chip integration.
