# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

## Release 1.4 (run R19)

**Release 1.4 is commit cb57c0a (run R19). The sign-off command passes it: `make signoff JOBS=13 SIGNOFF_ARGS=--release` on the clean clone ended `SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` (out folder `build/signoff/full`, 48 minutes), with `record` 16 of 16 against the record of release 1.3. The design is not signed off as a whole, since two of the project's own checks miss, each within the figures it is listed with (below).** Run R19 is a clean clone of 045fd6f built from an empty build folder at eight threads by `make signoff`; before its repair stage the clone was fast-forwarded to c035db5, which adds the repair stage's tree trim (the commits between change only documents, tests and that stage, so every earlier stage kept the inputs it ran with). Its views were then committed (cb57c0a), and the sign-off run was made at cb57c0a on the same build, where no stage was rebuilt.

Release 1.4 carries three mends over release 1.3:

- The equalizer's filter gain follows the input level in octaves from the second preamble pass on (bed5639), so every data decision is right at the ends of the specified input levels with 3 to 6 feedforward taps. The unit test's six level-end pieces (4,800 bursts, 1,500 of them QPSK at 1.8 times nominal with six taps) fail on release 1.3's RTL (8 wrong bursts) and pass.
- The octave is chosen from a level sum of the first pass's on-time samples, taken before the taps, and stored taps that would start the second pass 1.42 times or more above the nominal output are halved at the phase jump (7cdcb8f; equalizer note, Input level and fixed point). Before, the choice went through the terminal's stored taps, so a terminal whose level changed between bursts could take an octave that left its taps out of range. The unit test's five level-step pieces (9,216 bursts of 512 symbols: 16QAM at 1.12 then three at 0.7 times nominal, QPSK at 0.25 then three 16QAM bursts at 0.8, with 3 and 6 taps, and a piece with the modulation and level drawn per burst) fail on 7a26ae2 (114 wrong bursts) and pass with every one of their 9,273,600 decisions right. Two bench bursts whose level sums lie just above the shift bounds catch the one mutant of the level sum that the bench missed before (5f1a238).
- The core tree's long nets are routed resistance-aware in the tree stage's trial route and in the global route (65c4a59), the branch balancing takes a padding buffer back from an item more than half a buffer over its target of at least 382 ps (045fd6f), and the repair stage, on the routed extraction, takes the padding buffer out of an item whose latest sink is past 366 ps at SS and adds one to an item whose earliest sink is before 216 ps at FF, each only where the other end stays inside (ca6d460, c035db5; clock tree note, Branch balancing). R17's tree was about 30 ps late because one H-tree arm detoured round a full M6 over burst buffers 3 and 4, and R18's latest SS sink still ended 3.7 ps past the listed 368.8 ps ([runs/closure.rst](runs/closure.rst), R18 and R19). R19's tree reads 321.0 to 365.6 ps at SS (skew 44.6 ps) and 217.7 to 246.0 ps at FF (skew 28.3 ps) on its final extraction, inside the figures of the window's listed miss (368.8 ps at most at SS, 214.4 ps at least at FF), and the own check `clock-report-listed` passes.

R19 (full record in [runs/closure.rst](runs/closure.rst)): synthesis 102,207 cells; the tree stage 737 padding buffers; global route 0 overflow with timing met after repair; the detailed route 30,650 markers to 0; the repair stage took 12 padding buffers out, added 867 cells and routed with 0 violations; the final stage swapped 1 driver to SLVT for slew at SS; 1,727 hold cells of 176.1 um2 (R17: 1,713 of 174.4). The own checks pass except the two of the listed misses: `clock-report` (the core insertion window; the tree lies inside the figures that the miss is listed with, and `clock-report-listed` passes) and `floorplan-check-frozen` (routed utilization 54.07%, 0.05 points past the 54.02% that the miss is listed with, which the issue for this release does not allow; row `floorplan_utilization_frozen`).

![Run R19, final database: the 19 SRAM macros by kind, the standard-cell density, the core clock's root, feed, H-tree and branch nets (red), the 51 spare-cell clusters (yellow), power straps faint](runs/layout_r19.png)

The RTL also carries register-map revision 1 and release 1.3's four mends, each with tests that fail on the RTL before it (design review rows R16-1 to R16-4):

- The eight burst buffers are one pool shared by the carriers, so every burst inside the traffic contract is demodulated (bench run `workload`, writer unit case `contract`).
- A link that sees every lane receive a PHY restart's /K/ words after a failure waits for that restart's ILAS instead of asking for another restart (bench run `restart_latency`, link unit cases `restart_surplus` and `restart_surplus_skewed`).
- `arm` rises again only after every lane has sampled it low (bench runs `lane_pulses` and `lane_clocks`, link unit cases `lane_resets_all` and `power_up_states`).
- The equalizer's first preamble pass measures the carrier phase from the summed preamble products and sets the NCO in one step, so a burst at any starting phase is demodulated (the channel check's phase sweep, equalizer unit sets `acquire4` and `acquire6`, and the bench's check of every hard decision against the transmitted bits).

The `scan_en` target is an own check that fails on a miss (`scan-enable`, with `scan-enable-bad`), the floorplan check's frozen phase judges the routed utilization on `final.def` (`floorplan-check-frozen`), and the final stage swaps the driver of any pin within 5% of the slew limit at SS to its SLVT twin. Revision 1's patch and metal-only scripts stay in [eco/rev1](eco/rev1) and run at commit 1cd15b5 (release 1.2); the head's build and CI do not include them. Release 1.3 (64934c5, run R17) is described in the Release section.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

Figures are R19's, from the release reading of `make signoff JOBS=13 SIGNOFF_ARGS=--release` at cb57c0a (out folder `build/signoff/full`) and the own checks of the same run, unless the row says otherwise. Releases 1.1 to 1.3 are in the Release section with their figures.

| Target | Limit | R19 (release 1.4) | Run |
|---|---|---|---|
| Testbench on RTL, eleven runs | pass | pass (18 of 18) | release 1.4 reading (`bench`) |
| Mutants caught (all / control) | 85% / 70% of the draw | pass; 30 of 30 and 19 of 20 caught (control survivor 92 proved equivalent by `make mutant-proof`) | release 1.4 reading (`mutants`), CI |
| Coverage, lines / branches | 90% / 90% | pass; lines 97.803 %, branches 97.401 % | release 1.4 reading (`coverage`) |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 102,207 in the flow (sign-off's count 102,190; 93,936 with buffers and ties aside; pass (2 of 2)) | R19 synthesis, release 1.4 reading (`size`) |
| Equivalence, final to synthesized netlist | proved | pass (6 of 6) | release 1.4 reading (`equiv`) |
| Final netlist against the RTL | proved | pass (6 of 6) | release 1.4 reading (`rtl`) |
| Gate-level simulation, synthesized and final netlists | pass | pass (22 of 22) | release 1.4 reading (`gatesim`) |
| Clock-domain crossings | listed schemes | pass (7 of 7) | release 1.4 reading (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | +46.8 / +290.7 / +362.8 ps | release 1.4 reading (`slack`) |
| Setup, shift, SS / TT / FF | met | +674.1 / +777.9 / +835.8 ps | release 1.4 reading (`slack`) |
| Hold, func and shift, SS / TT / FF | met; at least +10 ps left for the chip's flat timing | +35.5 / +23.0 / +13.5 ps in both modes | release 1.4 reading (`slack`) |
| Hold cells | as few as the design needs | 1,727 cells, 176.1 um2 (R17: 1,713, 174.4 um2) | R19 final stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | clean at SS, TT and FF (worst slew 288.6 ps of 320 at SS, `writer/ram[5].history_select/_259_/A2`); every port buffered | release 1.4 reading (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,472 of 10,472 pins, latest 4,932.3 ps with the 2 ns input budget (SCAN_EN PASS, slack +5,288.9 ps) | own check `scan-enable` |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 321.0 to 365.6 ps, skew 44.6 / 217.7 to 246.0 ps, skew 28.3 (skew met at both corners; window missed at both, listed, inside the listed figures) | own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 130.4 / 77.8 ps at most, skew 19.4 / 13.2 ps at most | own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | all eight pass; worst spread 88.8 ps and latest 477.1 ps at SS, spread at most 50.6 ps and latest 303.0 ps at FF | own Gray report ([runs/gray_report.txt](runs/gray_report.txt)) |
| Clock-pin slew at TT | 60 ps | 33.2 ps at worst (spare_46_dffhqnx1_1), 0 of 10,443 pins over | release 1.4 reading (`clocks`) |
| Port skew of `core_clk` registers | 62.5 ps | 10.3 / 8.4 / 7.6 ps at SS / TT / FF | release 1.4 reading (`clocks`) |
| Scan chains | 16, one clock each | 16 (7 x 777, 5 x 776, 4 x 253); shift simulation on the final netlist passes | own checks |
| Spare cells | about 1% of the standard-cell area, clusters at most about 40 um apart | 51 clusters on a 27 um grid, 1,224 cells, 130.1 um2 | R19 global placement |
| SLVT share of cells | 25% at most | 1,939 of 104,528 cells, 1.86% | own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 54.07% routed (cells and taps 14,111 um2; missed by 0.07 points, listed, 0.05 points past the listed 54.02%), 54.1% in the layout figures, 1.396:1, 62,262 um2 | own layout figures and frozen floorplan check |
| Routing, DRC, LVS | no marker, clean | 0 markers after the repair stage's route; `routing` 5 of 5 (wire length 785,700 um), `drc` 3 of 3 (the rules that stock blocks also break are not judged; the macros are black boxes), `lvs` 7 of 7 | release 1.4 reading (`routing`, `drc`, `lvs`) |
| Power grid, static IR drop | connected, 2% per rail | whole; 1.53% at most on each rail | release 1.4 reading (`grid`, `ir`) |
| Power, workload at 800 MHz, TT | reported | 96.3 mW (R17: 96.1), of which the SRAM macros' share is their Liberty estimate | release 1.4 reading (`power`) |
| Timing models against flat timing | within 2 ps without derates | within 2 ps at SS and FF on 12 arcs each (PORT TIMING PASS) | own check `port-timing` ([runs/port_timing.txt](runs/port_timing.txt)) |
| Hand-off views rebuilt against the committed ones | equal | pass (7 of 7) | release 1.4 reading (`rebuilt`) |
| CI, clean checkout, empty HOME | passes, near 20 minutes | passes; 12.0 minutes on a clean clone of c035db5 (9 of 9) beside R19's repair stage, 9.7 minutes on 045fd6f beside R19's tree stage | CI on c035db5 and 045fd6f |

Closed in release 1.4: the wrong data decisions at 1.8 times nominal QPSK with six taps and for a terminal whose input level changes between bursts (equalizer level scaling, level sum and tap halving, with the level-end and level-step unit tests), and the core tree inside the figures of its listed miss (`clock-report-listed` passes). Closed in release 1.3: its sign-off by the sign-off command (`SIGNOFF PASS` in both runs), the four faults of design review rows R16-1 to R16-4, the slew miss of R16 (final-stage swap), and the `scan_en` and frozen-floorplan targets as failing own checks. Earlier releases closed CI near 20 minutes, setup and hold at every corner, the clock-pin slew, the power grid and static drop, the hand-off views, the Gray-bus report, the integration notes and the PHY lane view.

Open:
- Routed utilization 54.07% against 53% +/- 1 (row `floorplan_utilization_frozen`, own check `floorplan-check-frozen` on R19): the miss is listed with release 1.3's 54.02%, and R19 is 0.05 points (26 um2 of cells) past it, which the issue for this release does not allow; R18 read 53.99%. The RTL is larger than the frozen RTL that fixed the outline, and R19 adds the equalizer's level sum and tap halving and 14 more hold cells than R17. No area recovery has been tried. The largest shares of cell area are the scan flops (3,758 um2) and XNOR2x2 (8,497 cells, 1,363 um2; read from R17's final database), whose only smaller twin is an `xp` cell, which the flow bars as the platform does. Smaller cells change footprints and pins, so an area recovery needs a new layout or an ECO with a route of the touched nets on the routed database.
- `core_clk` insertion window at SS and FF (row `clock_insertion_core` of [signoff/pending](signoff/pending), own check `clock-report`). R19 reads 321.0 to 365.6 ps at SS and 217.7 to 246.0 ps at FF on its final extraction (skew 44.6 and 28.3 ps, met), inside the figures that the miss is listed with, and `clock-report-listed` passes. At FF every core path loses 108.9 to 125.3 ps from SS against the 70 ps that the window allows, so the window cannot hold at both corners; five constructions of the tree have missed it ([doc/units/clock_tree.rst](doc/units/clock_tree.rst)). The repair stage's trim leaves about 3 ps at each end; it moves whole padding buffers (14 to 17 ps at SS), so a tree whose items spread wider than the window less two buffers would not fit.
- The spare flops join the nearest clock leaf, up to about 73 um away, and a spare cluster far from any leaf gets no leaf of its own in the tree stage (design review row R13-4). The H-tree's third-level nets carry 3 to 11 branch buffers and the moves off macros unmatch two arms, which the branch padding takes up (rows R13-5 and R13-6).
- The repair stage estimates a far clock sink's arrival after its edit without the wire's resistance, prints no arrival for a sink without a data path (the spare flops), and routes the whole block a second time (56 minutes of route in R17). A metal-only change needs an incremental route of the touched nets alone; release 1.2's loaded and swept the whole block (44.7 minutes, 39.2 GB for 152 nets).
- `make signoff` from an empty build folder took R19 4 hours 11 minutes to the views at eight threads (synthesis to the tree 22 minutes, global route 17, detailed route 77, the repair stage 93 with its route 76 and 42.4 GB at most, the final stage 12, GDS and views 6 with `make -j4 gds views`), with a first repair stage that was stopped after about 15 minutes, and the sign-off run 48 minutes beside the own checks on the present machine.
- The PHY lane view's lane setup and hold figures ([doc/phy_lanes.rst](doc/phy_lanes.rst)) are still read from R17's models; they were not read again from R19's views.
- The padding-buffer insertion is written twice, in the tree stage (`flow/scripts/cts.tcl`) and in the repair stage's trim (`flow/scripts/eco.tcl`), nine lines of the same shape (`duplicates`). Folding them into `flow/cts/session.tcl` changes the tree stage's inputs, so it waits for the next layout.
- Link restart: a PHY restart that begins with a long run of invalid words, or whose /K/ words reach the lanes more than 12 words apart (beyond the 128-cycle wait), is not taken as under way, so it costs one surplus request and realignment. Up to three frames that carry a restart's /K/ words can be released as user data before the link goes down with cause [10]. A lane clock that stops while its lane is out of reset is not detected, and the PHY lane view forbids it.
- The power-up from deposited lane states is tested only in the link unit bench, because the sign-off bench starts every flop at zero.
- The model bounds a buffer's release from both sides; between the bounds the plan's worst case over the traffic contract decides, so the model refuses scenarios outside the contract rather than predicting them. The per-stage budgets of the plan do not imply the release bound, which rests on the stages' own cycle counts (Throughput).
- Equalizer: the level-end test (4,800 bursts at the ends of the specified input levels with 3 to 6 feedforward taps, 1,500 of them QPSK at 1.8 times nominal with six taps, half from stored taps), the level-step test (9,216 bursts whose terminals change level and modulation between bursts) and the channel check (the float channel with the real echo gains that the level rule states) pass without a wrong decision. A fixed draw of 1,500 clean bursts bounds the burst error rate below about 0.2% at 95% confidence; it does not measure it. 16QAM keeps little margin at 25 dB: the smallest LLRs in model sweeps of 1,200 bursts per level and tap count are 2 to 4 at 1.12 and 5 to 7 at 0.6 times nominal. A model sweep of 9,216 more bursts with drawn levels and modulations (3 to 6 taps, one to four terminals a carrier, seeds other than the test's) gave one wrong decision: 16QAM at 1.07 times nominal from stored taps, the first data symbol at LLR -1, where the same burst from the default taps has its smallest LLR at 3; that sweep is not a committed test. The halving bound (1.42 times the nominal output) and the level sum's 16 symbols rest on model runs only, and the step pieces run 3 and 6 taps, the drawn piece 4. Listed miss: `taps4` burst 9 (16QAM at the nominal level, step shift 7, the other default taps) makes one wrong decision (LLR -2) in the model and the RTL through that channel; `run.sh` counts it as a miss and fails if it passes or shows another error. The float channel feeds the pulse tails with six random outer points on each side of a burst, which the rule does not state. The phase sweep (`phase4`) runs at 4 taps with positive offsets only, and the level sets and pieces run the default step shifts only. One unit burst (16QAM with step shifts 6, 4 and 12, 67 wrong decisions) and the config run's burst with feedforward tap 0 saturating (65 of 128 wrong) are compared with the model but left out of the decision checks.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` (the head, and releases 1.3 at 64934c5, 1.1 at df6c0ab and 1.0 at 9827cd6) or `signoff run signoff/greigite_bdm_rev1.toml` (release 1.2, at 1cd15b5) counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches (for the equalizer: its channel check, 5,241 model bursts without a bit error over starting phases, offsets, tap counts, two channels and the ends of the specified input levels through the float channel as the level rule states it, and 40 bursts at 3 times nominal 16QAM, of which some must show errors; its eight committed RTL vector sets; six pieces of 800 bursts each drawn at the ends of the specified input levels with 3 to 6 feedforward taps and five of 1,152 bursts whose terminals change level and modulation between bursts, written from fixed seeds at test time and run in Verilator, with every hard decision checked against the transmitted bits; `taps4` counts as a listed miss only while its one error is burst 9's), the four-state reset simulation, the equivalence proof of the surviving mutant with its failing cases (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. The checks run side by side, each in a make of its own with its log in `build/ci`, and the run ends with a table that names any check that failed. On the present machine (AMD EPYC, 15 cores, 48 GB) a clean clone of c035db5 with an empty HOME passed (`ci: 9 passed, 0 failed`) in 718 s (12.0 minutes) beside R19's repair stage: global placement 602 s, the unit testbenches 302 s, the function sign-off groups 223 s, the mutant proof 218 s; a clean clone of 045fd6f passed in 581 s beside R19's tree stage. Earlier readings: 10.6 minutes on 6cd155b beside R18's tree stage, 9.5 minutes alone on c102651, 9.0 minutes on 18b02cc beside R17's repair stage (unit testbenches 96 s), 9.8 minutes on 4221359 (release 1.3's first RTL) beside R16's layout, 10.7 minutes on 1cd15b5 (release 1.2, 13 checks with revision 1's patched copy), 5.8 minutes alone on fdcd772; before R12's flow, whose global placement no longer rebuilds synthesis's buffer trees one net at a time, CI took 25.6 to 40.1 minutes ([runs/closure.rst](runs/closure.rst)). The spare cells are placed inside the global-placement stage, so CI's early sign-off run and floorplan check judge them too.

## Build and views

`make signoff` builds every stage of the head to GDS and the views, then runs `signoff run signoff/greigite_bdm.toml` with every group beside the own checks of `flow/signoff.mk`. R19, from an empty build folder at eight threads on the present machine (AMD EPYC, 15 cores, 48 GB): synthesis to global placement 8 minutes, scan stitching 1, the tree 14, global route 17, detailed route 77 (72 of routing, 39.1 GB at most), fill and extraction 2, the repair stage 93 (its route 76 minutes, 42.4 GB at most), the final stage 12, and GDS and views 6 (`make -j4 gds views`), 4 hours 11 minutes in all with a first repair stage stopped after about 15 minutes, with unit tests, model sweeps and two CI runs beside it; the release run took 48 minutes beside the own checks. Each stage depends on a content stamp of its scripts and settings, so a fresh checkout whose build folder holds a run of the same sources redoes nothing, and an edited script redoes its stage and the ones after it.

`make views` writes the hand-off views into `build/flow/views`: the netlist, the LEF abstract, SPEF at SS, TT and FF, a standalone SDC for each mode and corner, and a Liberty timing model for each mode and corner, each written in a session of its own from that SDC with the driving cells left out. The LEF and the six models are committed in [views/](views/README.rst), and the sign-off run compares them with the rebuilt ones. `make port-timing` sets the models beside the flat timing of the same layout ([runs/port_timing.txt](runs/port_timing.txt)), `make gray-report` and `make clock-report` measure the Gray pointer buses and the clock trees on the final SPEF, and `make lane-pins` writes the lane pin table of the PHY lane view. [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

At commit 1cd15b5, release 1.2's targets are in [eco/rev1/eco.mk](eco/rev1/eco.mk) (`make rev1-eco`, the metal-only change on `build/flow/final.odb`, and `make rev1-signoff` among them); on release 1.1's database `rev1-eco` took 42.9 minutes at eight threads.

## Release

**Release 1.4 is commit cb57c0a (run R19), passed by the sign-off command** (`SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` in `make signoff` with `--release` on a clean clone; see the top of this file). Two own checks miss: the core insertion window, inside the figures it is listed with, and the routed utilization, 54.07% against its listed 54.02%. It replaces release 1.3 in the chip; the pins, registers and the views' format are unchanged, and only the equalizer's behaviour at changing input levels differs.

**Release 1.3 is commit 64934c5 (run R17), passed by both sign-off runs** (`SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` in `--release` and in `make signoff`, on R17's build, which a clean clone of 44c2090 made from an empty build folder and whose final stage, GDS and views were rebuilt after 52bd50d; its record is R17 in [runs/closure.rst](runs/closure.rst)). Two own checks miss (the core insertion window and the routed utilization), so the design is not signed off as a whole. It replaces release 1.2 in the chip; what changes at the pins and in behaviour is in [doc/integration.rst](doc/integration.rst). `runs/signoff.csv` holds R16's record figures with R17's synthesis count and cell area renewed by `--only ... --record` runs on R17's build; the release reading held the other 14 figures within 2%.

**Release 1.2 is commit 1cd15b5 (register-map revision 1, run R15), signed off by both sign-off runs** (`SIGNOFF PASS greigite_bdm_rev1: 31 passed; not applicable: antenna, levels, faults`, with `lock`, `frozen` and `record` judged, in `make signoff` and `--release` on a clean clone). It is a metal-only change on release 1.1's database from its spare cells (73 of 918 free gates; 152 nets routed again; `frozen` 0 cells added, removed, resized or moved). Its views are in [views/rev1](views/README.rst); its patch and scripts are in [eco/rev1](eco/rev1), whose targets run at that commit. The record is in [runs/closure.rst](runs/closure.rst) (R14 and R15).

**Release 1.1 is commit df6c0ab (run R13), signed off by both sign-off runs** (`SIGNOFF PASS greigite_bdm: 30 passed; not applicable: frozen, antenna, levels, faults` in `make signoff` from an empty build folder on a clean clone and in `--release`). Release 1.0 is commit 9827cd6 (run R12), signed off the same way. Earlier declarations at 2227994 (R11), b6d7a40 and 4ba0e17 and their readings are kept in the same record. To rebuild an earlier release: `git checkout` its commit and `make signoff` with an empty build folder; its views are the ones committed at that commit.

| Sign-off figure | Release 1.1 (R13, its reading) | Release 1.2 (R15, its reading) | Release 1.3 (R17) | Release 1.4 (R19) |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | +44.0 / +292.6 / +356.4 ps | +44.0 / +291.7 / +355.6 ps | +49.5 / +275.0 / +351.1 ps | +46.8 / +290.7 / +362.8 ps |
| Setup, shift, SS / TT / FF | +623.0 / +737.2 / +800.4 ps | +622.8 / +737.1 / +800.3 ps | +639.2 / +745.0 / +805.4 ps | +674.1 / +777.9 / +835.8 ps |
| Hold, func, SS / TT / FF | +38.1 / +22.8 / +12.9 ps | +38.1 / +22.8 / +12.9 ps | +35.7 / +20.6 / +13.0 ps | +35.5 / +23.0 / +13.5 ps |
| Hold, shift, SS / TT / FF | +38.1 / +22.8 / +12.9 ps | +38.1 / +22.8 / +12.9 ps | +35.7 / +20.6 / +13.0 ps | +35.5 / +23.0 / +13.5 ps |
| Slew at SS, worst | 244.7 ps of 320 | 244.7 ps of 320 | 296.9 ps of 320 | 288.6 ps of 320 |
| Core clock, SS / FF | 313.6 to 368.6 ps, skew 55.0 / 214.2 to 255.4, skew 41.2 | 313.8 to 368.8 ps, skew 55.0 / 214.4 to 255.5, skew 41.1 | 346.3 to 402.1 ps, skew 55.8 / 235.0 to 283.4, skew 48.4 | 321.0 to 365.6 ps, skew 44.6 / 217.7 to 246.0, skew 28.3 |
| Wire length, power, IR drop | 638,161 um, 95.8 mW, 1.52% | 641,663 um, 95.8 mW, 1.52% | 774,411 um, 96.1 mW, 1.53% | 785,700 um, 96.3 mW, 1.53% |
| Verdict | `SIGNOFF PASS` (both runs, clean clone) | `SIGNOFF PASS` (both runs, clean clone) | `SIGNOFF PASS` (both runs, R17's build; the first reading, before the record's renewal, failed on `record` alone) | `SIGNOFF PASS` (`make signoff` with `--release`, clean clone) |
