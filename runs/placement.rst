Placement runs
==============

S0: stand-in top
----------------

The flow was first built and run on a stand-in top with the real ports, all 19 macros behind their wrappers and some registered logic, while the RTL was being written. It placed cleanly and exercised the floorplan, grid, pins, scan swap and the CI checks. Its one finding that carried over was the reset bound: ``core_rst_n`` on the north edge reaches ``soft_tvalid`` on the east edge through the synchronizer's clear arc, with 1,000 - 600 = 400 ps for the path. The flow now times through clear arcs (OpenSTA leaves them out by default), so placement repair sees those paths.

R1: first synthesis of the real RTL
-----------------------------------

ORFS synthesis of the complete RTL at ``FFE_TAPS`` = 4 gave 102,751 cells, about twice the planned 50,000 (cells per unit below). The plan's 280 x 200 um die was already at 57.7% before any growth, so the die went to 300 x 214 um (1.40:1). With ``FFE_TAPS`` = 3 the synthesis gave 98,226 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (FFE_TAPS 4)
     - Cells (FFE_TAPS 3, R1)
   * - ``eq``
     - 51,382
     - 47,344
   * - ``writer``
     - 23,687
     - 23,089
   * - ``estimator``
     - 21,692
     - 21,768
   * - ``deskew``
     - 1,573
     - 1,608
   * - four lane receivers and buffers
     - 4,372
     - 4,372
   * - total
     - 102,751
     - 98,226

Detailed placement stopped in setup repair, which reported::

    0* | ... | -1813.646 | -11143.8 | -7535959.5 | 10884 | eq/lookahead/first_q\[145\]$_DFF_P_/SE

Every scan flop's SE pin was an endpoint: ``scan_en`` had a 500 ps input budget in ``func`` and a net to 10,884 pins across the die. In ``func`` the enable never switches, so the functional SDC now holds it at 0 by case analysis, and its net is timed in ``shift``, where it switches. The run was stopped.

R2: placement of the corrected design
-------------------------------------

At commit 99b8b3d (equalizer with the split feedforward sum, ``FFE_TAPS`` = 3) synthesis gave 92,527 cells (``eq`` 41,829, ``writer`` 23,024, ``estimator`` 21,649). Global placement took about 25 minutes on eight threads, most of it in the timing-driven resizing, and detailed placement with setup repair about 6 minutes. The design area was 31,125 um2, 49% of the core.

.. list-table:: R2, func at SS, ideal clocks (ps)
   :header-rows: 1

   * - Group or unit
     - WNS
     - TNS
   * - ``core_clk``
     - -140.7
     - -11,921.6
   * - lane clocks
     - 0
     - 0
   * - ``eq``
     - -37.1
     -
   * - ``writer``
     - -34.3
     -
   * - ``estimator``
     - -1.8
     -

Hold at ideal clocks was +7.6 ps. ``shift`` met every clock; its one miss was the reset bound (-11.9 ps, ``core_rst_n`` to ``rpt_tvalid`` through the clear arc).

The worst path ran from ``plan_tdata[60]`` to ``plan_tready``::

    500.0  500.0 v input external delay
     44.5  544.5 v plan_tdata[60] (in)
     67.5  612.1 v writer/wire1679/Y (BUFx12_ASAP7_75t_R)
    ...
     49.9  898.7 v _01_/Y (AND2x4_ASAP7_75t_L)
     23.0  921.8 v plan_tready (out)
                 710.0 data required time
              -211.8 slack (VIOLATED)        (at global placement; -140.7 after repair)

With 500 ps in and 500 ps out, a path from a plan input to ``plan_tready`` has 210 ps, which a port buffer and one gate already use. At global placement 962 endpoints missed on paths from the plan inputs into the writer's report and register logic. The writer now takes every plan beat into an input register before any decode, and ``plan_tready`` comes from registers only.

The ``eq`` path ran from the job's terminal number through the 256-way select of the tap-store valid flags, fanned out to 196 tap bits. The flag is now taken in the cycle of the SRAM read, three cycles before the taps load. The ``estimator`` path was a ripple carry through MAJ cells in the butterfly, and the ``eq`` feedforward products missed by 92 ps at synthesis: ABC had used RVT cells there. Synthesis now maps in LVT alone.

R3: registered plan port, LVT synthesis, SLVT for repair
--------------------------------------------------------

At commit e559ec0 the writer takes plan beats into an input register, the tap-store valid flag is taken with the SRAM read, synthesis maps in LVT alone and timing repair may swap critical gates to SLVT (SLVT buffers and inverters are barred). Synthesis gave 92,894 cells and an ideal-wire WNS of -7.2 ps, on the equalizer's feedforward products. After detailed placement every clock and the reset bound met at SS in both modes:

.. list-table:: Placed timing at SS, ideal clocks (ps)
   :header-rows: 1

   * - Mode
     - ``core_clk`` WNS
     - lane clocks WNS
     - reset bound
     - hold
   * - ``func``
     - +9.6
     - 0 (met)
     - met
     - +7.5
   * - ``shift``
     - met
     - met
     - met
     - +7.5

.. list-table:: Worst setup slack per unit, func (ps)
   :header-rows: 1

   * - Unit
     - R2
     - R3
   * - ports
     - -140.7
     - +9.0
   * - ``eq``
     - -37.1
     - +9.6
   * - ``writer``
     - -34.3
     - +110.6
   * - ``estimator``
     - -1.8
     - +28.5
   * - ``deskew``
     - +107.1
     - +231.3

.. list-table:: Worst path of each unit and loop, func at SS (ps)
   :header-rows: 1
   :widths: 22 34 34 10

   * - Unit or loop
     - Start
     - End
     - Slack
   * - decision-feedback loop (DR-3)
     - ``eq/lookahead/decision[0]``
     - ``eq/lookahead/sum_q[110]``
     - +48.5
   * - slicer error, in the carrier loop
     - ``eq/lookahead/decision[0]``
     - ``eq/slicer_error/phase_error[7]``
     - +43.8
   * - carrier loop, PI filter
     - ``eq/ki_shift[2]``
     - ``eq/carrier_loop/integrator[20]``
     - +251.3
   * - carrier loop, derotation
     - ``eq/sincos/cosine[1]``
     - ``eq/derotator/q_cosine[22]``
     - +101.9
   * - carrier loop, sine and cosine table
     - ``eq/carrier_loop/phase[17]``
     - ``eq/sincos/first_sine[5]``
     - +625.7
   * - equalizer feedforward
     - ``eq/adapt/taps``
     - ``eq/ffe/product_qi[68]``
     - +9.6
   * - estimator
     - ``estimator/lag_scaler/level_weight[2]``
     - ``estimator/lag_scaler/product[27]``
     - +28.5
   * - writer
     - ``writer/carrier[2].queue/tail[0]``
     - ``writer/report/group[2][13]``
     - +110.6
   * - deskew
     - ``deskew/read_done``
     - ``deskew/frame_data[91]``
     - +380.2
   * - lane receiver 0
     - ``lane0_valid`` (port)
     - ``lanes[0].receiver/in_valid``
     - +5,614.2

The worst path is still the feedforward product (``eq/ffe/product_qi[68]``, +9.6 ps). That leaves nothing for the clock tree, so the products were then split over two register stages (commit after e559ec0); the unit synthesis of the equalizer went from +234 to +371 ps. The decision-feedback loop's worst path in the unit synthesis is the look-ahead sum, 856 ps of arrival, and the carrier loop's is the PI filter's shift, 810 to 850 ps. The SLVT share of R3 has not been measured.

CI1: first clean-checkout CI run
--------------------------------

``make ci`` on a fresh clone of commit f13df6b passed the function checks, the unit testbenches and the reset simulation, then failed in the flow's own checks after global placement::

    FAIL: macro eq/tap_store/store\[0\].ram/macro lies outside the core
    ...
    FAIL: macro estimator/lag_store/macro lies outside the core
    ci-place: func, 7 failures

The die had grown to 300 x 214 um, whose core ends at 212.76 um, and ``place_macro`` rounds a location to the 48 nm M4 track grid: the seven north-edge macros were placed flush with the core top and rounded up to 212.784 um. R2 and R3 ran the same floorplan but not ``ci-place``, so nothing had checked it. The floorplan now places those macros at the track step below the core top (212.736 um), and ``ci-place`` passes in both modes on the new floorplan.

CI2: clean-checkout CI run after the fix
----------------------------------------

``make ci`` on a fresh clone of commit 7377991, with an empty ``HOME``, passed every step in 44 minutes: design 14/14, bench 14/14, coverage 3/3, mutants 2/2 (one survivor, the one argued equivalent), the four unit testbenches, the reset simulation and its failing case, ``ci-place`` in both modes, ``signoff --early`` (placement 2/2, exceptions 3/3, constrained 19/19, sdc 26/26) and the floorplan check (109 items) with its failing case. Synthesis in that run gave 94,588 cells: ``eq`` 43,532, ``writer`` 23,349, ``estimator`` 21,680, ``deskew`` 1,610, four lane receivers 4 x 827, four elastic buffers 4 x 266, synchronizers and top 45. The lock check printed N/A there because the clone had no lock folder beside it.

R4: placement of the CI2 design
-------------------------------

The global placement of CI2 (commit 7377991, equalizer products over two stages) was taken through detailed placement and the reports. Every clock met at SS in both modes, with hold at +7.5 ps at ideal clocks, and the design area was 31,281 um2, 50% of the core. After repair one placed cell of 91,309 is SLVT, 3,543 are RVT and the rest LVT.

.. list-table:: Worst setup slack per unit, func at SS (ps)
   :header-rows: 1

   * - Unit
     - R3
     - R4
   * - ports
     - +9.0
     - +18.5
   * - ``eq``
     - +9.6
     - +55.4
   * - ``estimator``
     - +28.5
     - +33.9
   * - ``writer``
     - +110.6
     - +129.6
   * - ``deskew``
     - +231.3
     - +224.5

The margin left for the clock tree is small: the trial tree (CTS1) put up to 137 ps of skew on the core sinks, and the routed trial below showed what that costs.

Trial route on the R2 placement
-------------------------------

The clock-tree, routing and view stages were first run on a copy of the R2 placement (older RTL, with the combinational plan port). After the tree, setup repair and hold repair (2,775 hold buffers, +0.9% area) the worst setup path was ``eq/ffe/product_qq[68]`` at -183.6 ps and hold at FF +15.3 ps. Global routing on M2 to M7 finished with no overflow (M2 27.6%, M3 22.1%, M4 15.7% of resources), and incremental repair brought setup to -79.9 ps, the combinational ``plan_tready`` path that the current RTL no longer has. Detailed routing was then too slow to finish: iteration 0 took 42 minutes and left 34,937 violations, mostly end-of-line keep-out and shorts on M2, iteration 1 had 9,229 at 80%, and the router used about 39 GB. The run was stopped. Hold repair on the unstitched database also delayed the D inputs, since SI shared the D net before stitching; the tree stage now reads the stitched database. The next route should raise the global-route adjustment on M2 and M3 and be judged at global route.

The layout picture of R4 shows the south-west corner, west of the buffer row and south of the lane macros, nearly empty: the lane logic needs little room there. Moving the buffer row west, or the lane buffers south, would let the outline shrink at RTL freeze.

R4C: scan chains and clock tree on R4
-------------------------------------

``make scan cts clock-report`` on the R4 placement stitched the chains and ran the clock-tree stage with its setup and hold repair, on eight threads, in about 25 minutes. With the tree in, setup at SS fell to -125.8 ps (TNS -2,326 ps), and setup repair left 32 endpoints. Hold at FF then failed at 8,800 endpoints, worst -90.5 ps at the burst buffers' write-data pins, whose Liberty asks for 50 ps of hold. Hold repair inserted 8,365 buffers, after which hold was +19.4 ps at FF and setup -61.9 ps at SS (TNS -564 ps), with placement parasitics. The design area rose to 32,358 um2, 51% of the core.

.. list-table:: Clock insertion on R4C, placement parasitics, no derates (ps)
   :header-rows: 1

   * - Domain
     - Corner
     - Sinks
     - Earliest
     - Latest
     - Skew
     - Result
   * - ``core_clk``
     - SS
     - 9,319
     - 242.1
     - 364.7
     - 122.6
     - fail
   * - ``core_clk``
     - FF
     - 9,319
     - 165.6
     - 278.3
     - 112.7
     - fail
   * - lane clocks
     - SS
     - 257 each
     - 120.6
     - 141.3
     - 18.7 at most
     - pass
   * - lane clocks
     - FF
     - 257 each
     - 70.6
     - 85.2
     - 13.6 at most
     - pass

The setup miss after the tree comes from the core skew, which is 40 ps over its target and lands directly on register-to-register paths. The hold buffers at the macros' write-data pins (about 8,400, three times the plan's estimate of one to five per driven macro input on average) are the other large cost. Routing, extraction and the sign-off timing run were not made on R4C.
