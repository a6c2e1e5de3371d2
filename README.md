# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

![Run R6, final database: the 19 SRAM macros by kind, the standard-cell density and the core clock trunk (red), power straps faint](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the PHY lane view is [doc/phy_lanes.rst](doc/phy_lanes.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst); the closure pass is [runs/closure.rst](runs/closure.rst).

## Status

The tile is **not signed off**. The RTL is frozen at commit f325c98 (declared in `doc/plan.rst`, one change since 270f4bb for the sign-off `rtl` check), with `FFE_TAPS` = 3. Run R6, the first on the frozen outline of 294.8 x 211.2 um, went from an empty build folder to a routed, filled and extracted final database (synthesis to scan at b0d0461, clock tree at 48bb3d2, routing at 3438d29, fill and final stage at 1160b7f; the ECO stage did not run). The sign-off command ran on it with the groups listed below (`signoff run --only ... --record`, verdict `SIGNOFF FAIL`: 12 passed, failed rtl, grid, ir, clocks and electrical, slack open), not with every group: `routing`, `drc`, `lvs`, `gatesim`, `bench`, `design`, `coverage`, `mutants`, `liberty`, `rebuilt` and `record` were not run on R6, and no GDS or views were built from it. The remaining misses are small and listed in [signoff/pending](signoff/pending): setup at SS is 21.8 ps short on three equalizer endpoints, hold at FF is 9.0 ps short on burst-buffer write data, five macro isolation buffers break the slew limit, 16 scan-input buffers have open supply pins (fixed in the scan stage since, not yet rerun), and the core clock's latest sink at SS is 19.8 ps past its window. That run read the pending list before it was renewed: its only failing items in `rtl` and `clocks` were stale rows, now removed, and the misses of `grid`, `ir`, `electrical` and `slack` now stand as rows; the run was not repeated with the renewed list. Figures below come from R6 (`build/flow/final.odb`, sign-off out folder `build/signoff/r6`) unless the row says otherwise; R5's are in [runs/route.rst](runs/route.rst).

| Target | Limit | R6 | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | CI on 3735016 (`bench`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass (2 of 2 items); the control survivor is proved equivalent by `make mutant-proof` | CI on 3735016 |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | CI on 3735016 |
| Cells after synthesis | 95,000 planned, 190,000 ceiling | 94,012 | R6 sign-off (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | R6 sign-off (`equiv`) |
| Final netlist against the RTL | proved | every register and macro input proved (R5: 242 registers open) | R6 sign-off (`rtl`) |
| Clock-domain crossings | listed schemes | 7 of 7 | R6 sign-off (`crossings`) |
| `core_clk` setup, func, SS / TT / FF | met | -21.8 ps, three endpoints (miss, listed) / +248.3 / +325.6 ps | R6 sign-off timing |
| Setup, shift, SS / TT / FF | met | +614.4 / +733.0 / +796.5 ps | R6 sign-off timing |
| Hold, func and shift, SS / TT / FF | met | +19.1 / +8.8 / -9.0 ps (miss at FF, listed) | R6 sign-off timing |
| Hold cells | as few as the design needs | 1,501 cells, 153.1 um2 (R5: 8,444, 861.8 um2) | R6 final stage |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | capacitance clean; 127 slew pins over at SS, worst 2.74 ns on a macro isolation buffer (miss, listed); every port buffered | R6 sign-off (`electrical`) |
| `scan_en` to every scan flop and clock gate in shift | within the 10 ns shift cycle | 10,262 of 10,262 pins, latest 4,927.5 ps with the 2 ns input budget | R6 final stage |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 292.7 to 369.8 ps, skew 77.1 / 195.9 to 265.2 ps, skew 69.3 (miss, listed) | R6 own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 135.1 / 81.7 ps at most, skew 21.2 / 15.4 ps at most | R6 own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | 114.8 / 486.5 ps at SS, 67.1 / 325.4 ps at FF, all eight pass | R6 own Gray report, extracted |
| Scan chains | 16, one clock each | 16 (10 x 762, 2 x 761, 4 x 253), longest hop 88 um; shift simulation on the final netlist passes | R6 own checks |
| SLVT share of cells | 25% at most | 1,550 of 95,134 cells, 1.63% | R6 own layout figures |
| Utilization, aspect, die area | 53%, about 1.4:1, 62,300 um2 at most | 52.0% (31,829 of 61,153 um2), 1.396:1, 62,262 um2 | R6 own layout figures |
| Routing | no marker | 0 markers after the router's own passes; the sign-off `routing`, `drc` and `lvs` checks were not run on R6 | R6 detailed route |
| Power grid, static IR drop | connected, 2% per rail | 32 supply pins of the scan-input buffers open, so `grid` failed and `ir` could not count their current (listed) | R6 sign-off (`grid`, `ir`) |
| Clock-pin slew at TT, port registers' clock spread | 60 ps; 30 ps | met (R5: 67.3 ps on one pin) | R6 sign-off (`clocks`) |
| Power, workload at 800 MHz, TT | reported | 94.8 mW, of which the SRAM macros' share is their Liberty estimate | R6 sign-off (`power`) |

Closed in R6: the `rtl` class, the corrected planned size, the outline, the unbuffered `scan_en` net and unbuffered ports, shift timing of the flops behind clock gates, scan ports at the chain ends, the core skew at both corners, the clock-pin slew of R5's leaf, the hold-cell count, the mutant survivor (proved in CI), and the layout picture. Open: the misses in the first paragraph, the ECO stage (written, not yet run on a routed database), the fast-corner core insertion (every core path loses 91 to 117 ps from SS to FF against the 70 ps that the window allows), and the checks that were not run on R6.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, the equivalence proof of the surviving mutant with its failing case (`make mutant-proof`), synthesis, floorplan and global placement with the flow's own checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its failing case. It took 44 minutes on a clean checkout of 3735016, run beside the R6 layout run, most of it synthesis and timing-driven global placement of about 93,000 cells.

`make signoff` builds every stage from a clean checkout (about three and a half hours on eight threads in R5; in R6 detailed routing took 67 minutes and about 36 GB) through the ECO stage to GDS and the views in `build/flow/views` (netlist, LEF, SPEF, Liberty per mode and corner, SDC), then runs `signoff run signoff/greigite_bdm.toml` with every group and the own checks of `flow/signoff.mk`. Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier.
