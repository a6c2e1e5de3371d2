# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. It is hardened flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

![Placed tile, run R4](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/runs.rst).

## Status

The RTL, the reference model, the testbench and the flow through detailed placement are complete, and placed timing meets every clock at the slow corner in both modes. The scan chains are stitched and the clock tree is built on the current design; the routing, GDS and view stages are written but have not yet run through on it. The tile is **not signed off**: no full `signoff run` has been made, and the RTL is not frozen. Figures below come from commit 7377991 unless the run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL, seven runs | pass | pass | CI2 (`runs/placement.rst`) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | CI2 |
| Coverage, lines / branches | 90% / 90% | 97.85% / 97.34% | function run of e559ec0 (`runs/function.rst`) |
| `burst_cycles`, longest stage per 512-symbol burst | 2,048 cycles | 881 (estimator), 596 (equalizer) | workload run, CI2 |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 94,588 (listed in `signoff/pending`) | CI2 |
| `core_clk` setup WNS, placed, SS, func | within 5% of the period (-62 ps) | met, worst unit +18.5 ps (ports), `eq` +55.4 ps | R4 (`runs/placement.rst`) |
| Lane clocks, reset bound, `shift` mode, placed, SS | met | met | R4 |
| Hold, placed, ideal clocks | met | +7.5 ps | R4 |
| SLVT share of cells | 25% at most | 1 of 91,309 cells after placement | R4 |
| Core clock insertion, SS / FF | 280 to 350 ps, skew 80 ps | 242 to 365 / 166 to 278 ps, skew 123 / 113 ps (miss, listed) | R4C (`runs/placement.rst`) |
| Setup and hold after the clock tree, placement parasitics | met | setup -61.9 ps at SS, hold +19.4 ps at FF, 8,365 hold buffers | R4C |
| Lane clock insertion and skew | 250 ps, 80 ps | 121 to 141 ps, 19 ps at SS | R4C |
| Gray pointer buses, spread / from launch | 300 ps / 1.0 ns | 74 ps / 414 ps at SS, all eight pass at both corners | CTS1 |
| Scan chains | 16, one clock each | 16 stitched (11 x 724, 723, 4 x 254), shift simulation passes | scan stage on the R2 placement (`doc/units/scan.rst`) |
| Reset four-state simulation | no unknown control output | pass | CI2 |
| Utilization, aspect | 53%, about 1.4:1 | 51% after the clock tree and hold repair, 300 x 214 um (1.40:1) | R4C |
| Routing, DRC, LVS, IR drop, power | see limits | not run on the current design | |

Open items are listed in [signoff/pending](signoff/pending) and in the issue notes of the runs.

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs, and `.ci/run` calls it. It runs the sign-off command's lock, design, bench, mutation and coverage checks, the unit testbenches, the four-state reset simulation, synthesis, floorplan and global placement with the flow's own checks, `signoff run --early` on the placed database, and the floorplan check with its failing case. It took 44 minutes on a clean checkout (CI2), most of it synthesis and timing-driven global placement of about 91,000 cells.

Other targets: `make cases` regenerates the testbench vectors from the model, `make units` runs the unit testbenches, `make place` runs the flow through detailed placement and its timing reports, `make scan scan-shift` stitches the chains and simulates them.
