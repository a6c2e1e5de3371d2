# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

![Routed tile, run R5: wires and straps on M5 to M7 and the macros' M4 obstructions](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst).

## Status

The RTL is frozen at commit 270f4bb (declared in `doc/plan.rst`), with `FFE_TAPS` = 3. Run R5 took it from an empty build folder through synthesis, placement, scan, clock trees, routing and fill to GDS and every hand-off view, and `make signoff` ran the sign-off command and the project's own checks on it. The tile is **not signed off**: the sign-off run ended `SIGNOFF FAIL` with 24 checks passed and four failed (`rtl`, `slack`, `clocks`, `electrical`): setup at SS is 92 ps short on 28 equalizer endpoints, one endpoint misses hold by up to 8 ps, the scan-enable net is unbuffered, and the core clock is outside its insertion window (an own check). That run read the pending list as it stood before this pass. Every miss now stands in [signoff/pending](signoff/pending) with its figure, and a second run of the failing timing groups (`--only slack,electrical,clocks`) found every failing item open and nothing failed. Figures below come from run R5 (commits 9924c0f to 14873e3, routed database `final.odb`) unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | R5 sign-off (`bench`) |
| Gate-level runs, synthesized and final netlist | pass | pass, 14 of 14 | R5 sign-off (`gatesim`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | R5 sign-off (`mutants`) |
| Coverage, lines / branches | 90% / 90% | 97.88% / 97.31% | R5 sign-off (`coverage`) |
| `burst_cycles`, longest stage per 512-symbol burst | 2,048 cycles | 881 (estimator), 596 (equalizer) | workload run, CI2 |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 94,569 (listed in `signoff/pending`) | R5 sign-off (`size`) |
| Equivalence, final to synthesized netlist | proved | proved | R5 sign-off (`equiv`) |
| Final netlist against the RTL | proved | 242 of 10,355 registers differ or are undecided (miss, listed) | R5 sign-off (`rtl`) |
| `core_clk` setup, func, SS / TT / FF | met | -92.1 ps, 28 endpoints, TNS -1.146 ns (miss, listed) / +231.6 / +320.8 ps | R5 sign-off (`slack`) |
| Setup, shift, SS / TT / FF | met | +619.8 / +735.5 / +799.0 ps | R5 sign-off (`slack`) |
| Hold, func and shift, SS / TT / FF | met | -8.1 / -2.0 / -0.2 ps, one endpoint each (miss, listed) | R5 sign-off (`slack`) |
| Lane clocks and bounded crossings, setup and hold | met | met | R5 sign-off (`slack`) |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | scan-enable net unbuffered (about 10,500 SE pins over), one output at 107.5 fF of 92.2, 39 ports without a buffer (miss, listed) | R5 sign-off (`electrical`) |
| Clock-pin slew at TT | 60 ps | 67.3 ps on one pin (miss, listed) | R5 sign-off (`clocks`) |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 235.0 to 335.4 / 167.1 to 230.5 ps, skew 100.4 / 63.4 ps (miss, listed) | R5 own clock report, extracted |
| Lane clock insertion and skew, SS / FF | 250 ps, 80 ps | 135.1 / 82.6 ps at most, skew 23.3 / 17.1 ps at most | R5 own clock report, extracted |
| Gray pointer buses, spread / from launch, SS / FF | 300 ps / 1.0 ns | 124.0 ps / 460.1 ps / 67.1 ps / 290.6 ps at worst, all eight pass | R5 own Gray report, extracted |
| Scan chains | 16, one clock each | 16 (10 x 775, 2 x 774, 4 x 254); shift simulation on the routed netlist passes | R5 own check |
| Reset four-state simulation | no unknown control output | pass | R5 own check |
| SLVT share of cells | 25% at most | 1,180 of 100,983 cells, 1.17% | R5 own layout figures |
| Utilization, aspect | 53%, about 1.4:1 | 51.4% at 300 x 214 um (1.40:1); the outline for 53% is 294.8 x 211.2 um | R5 own layout figures, `doc/units/flow.rst` |
| Routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | R5 sign-off (`routing`, `drc`, `lvs`) |
| Static IR drop | 2% per rail | 1.52% (10.7 mV) on VDD and on VSS | R5 sign-off (`ir`) |
| Power, workload at 800 MHz, TT | reported | 94.0 mW, of which 78.5 mW in the SRAM macros' estimates | R5 sign-off (`power`) |

Closed in R5: scan, clock trees, routing, fill, GDS and views, the full sign-off run, RTL freeze and the outline. Open, each in `signoff/pending`: setup and hold at SS (the hold buffers that hold repair puts on shared driver nets, and skew between clock gates), the unbuffered scan-enable net and 39 unbuffered ports, one clock pin's slew, the `rtl` comparison, the core clock's insertion window, and the cell count against the plan.

The ECO stage (`flow/scripts/eco.tcl`) stopped in its detailed route in R5 and is off until it is mended (`FLOW_ECO=1`), so the routed database is the final one. The two own checks that must fail on bad input (`scan-shift-final-bad`, `clock-report-bad`) had faulty make rules in the R5 run of `make signoff`; both were mended and rerun on the same database, and both fail as they must.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, synthesis, floorplan and global placement with the flow's own checks, `signoff run --early` on the placed database, and the floorplan check with its failing case. It took 44 minutes on a clean checkout in CI2 and 36 minutes on commit 4f66d7f, most of it synthesis and timing-driven global placement of about 91,000 cells.

`make signoff` builds every stage from a clean checkout (about three and a half hours on eight threads in R5, detailed routing 70 minutes and 38 GB, the sign-off run 60 minutes) to GDS and the views in `build/flow/views` (netlist, LEF, SPEF, Liberty per mode and corner, SDC), then runs `signoff run signoff/greigite_bdm.toml` with every group and the own checks of `flow/signoff.mk`. Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them, `make route` and `make gds` stop earlier.
