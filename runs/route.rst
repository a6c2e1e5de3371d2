R5: first full pass to GDS
==========================

R5 is the first run of the current design through every stage, from an
empty build folder: synthesis, floorplan, placement and scan at commit
9924c0f's sources, the clock tree at c575f80, global and detailed routing
and the ECO at 75f70b7, fill at 6de0967 and the final stage at 14873e3. The
RTL is the same in all of them (last changed at 270f4bb). At 6cfa776 the
fill and final stages were folded onto one procedure file and run again
from the saved routed database, and they wrote the same ``final.def`` and
slack tables. Every OpenROAD session ran on eight threads.

Synthesis and placement
-----------------------

Synthesis gave 94,569 cells (the sign-off ``size`` figure) and detailed
placement 31,281 um2 of cells, taps and macros, 50% of the core, with 91,309
cells. Both equal R4, so the flow repeats exactly at a fixed thread count.
Scan stitching gave the 16 chains of R4C.

Clock tree
----------

The core tree was rebuilt with three changes found on a tree-only trial of
this placement (``runs/cts_trial.rst`` has the earlier construction). The
trial measured four trees with the clock report, placement parasitics and
clock wires on M5, before any timing repair:

.. list-table:: Core insertion, tree only (ps)
   :header-rows: 1

   * - Tree
     - SS earliest
     - SS latest
     - SS skew
     - FF earliest
     - FF latest
     - FF skew
   * - as in R4C
     - 242.1
     - 364.7
     - 122.6
     - 165.6
     - 278.3
     - 112.7
   * - BUFx12f mid buffers, four leaves a clock gate
     - 247.7
     - 366.3
     - 118.6
     - 172.8
     - 280.0
     - 107.2
   * - and branch buffers 40% toward the trunk
     - 215.9
     - 334.3
     - 118.4
     - 144.5
     - 253.3
     - 108.8
   * - and four rounds of padding
     - 264.8
     - 340.4
     - 75.6
     - 178.3
     - 248.6
     - 70.3

The stage runs eight rounds of padding. In R5 they added 474 BUFx4f
buffers and brought the latest sink under each mid buffer and clock gate
from 231.5 to 337.4 ps down to 324.9 to 338.2 ps at SS::

    balance round 0: items 231.5 to 337.4 ps at SS, 92 padded
    balance round 3: items 271.6 to 331.4 ps at SS, 75 padded
    balance round 7: items 324.9 to 338.2 ps at SS, 10 padded

After the tree, setup at SS was -150.2 ps (86 endpoints) and hold at FF
-38.2 ps. Setup repair left 7 resized cells and 2 buffers, and hold repair
inserted 8,429 buffers (9,004 endpoints, most of them SRAM write-data pins).
Setup at SS then stood at -100.1 ps, TNS -2,141 ps, with hold +19.5 ps at
FF and 32,420 um2 (51%), on placement parasitics.

The worst path shows the cause. Hold repair put an HB4xp67 delay cell
(130.9 ps at SS) on the output of an equalizer tap register, whose loads
are the feedforward product logic and the tap store's write data; the
setup-critical products now wait behind it::

    354.7 ^ eq/adapt/taps[4]$_DFF_P_/CLK
    414.2 v eq/adapt/taps[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    545.1 v hold9042/Y (HB4xp67_ASAP7_75t_R)
    ...
   1590.8 v eq/ffe/tap[0].high_qq[16]$_DFF_P_/D
    -89.9   slack (VIOLATED)

The launch clock came 62 ps after the capture clock on this path, because
the two sit under different clock gates whose padding chains differ
(seven and four BUFx4f).

The database of this stage was deleted by a second make process that ran
the same targets concurrently and was stopped; the figures above come from
the stage's own output, and the later stages had already read the
database.

Global route
------------

Global routing with 45%, 30% and 15% of M2, M3 and M4 to M7 reserved ended
with no overflow after 9 extra iterations, 836,118 um of wire and 15% of
the derated resources used. Incremental repair then met setup (WNS +0.9 ps)
until hold repair added 27 buffers at tap-store write-data pins, again on
the tap registers' outputs::

    global route, mode func, global-route parasitics
    group         setup_wns    setup_tns   hold_wns     hold_tns
    core_clk         -135.0      -4071.2        0.0          0.0

    after incremental repair, mode func, global-route parasitics
    core_clk         -115.9      -1586.0        0.0          0.0

All 21 failing endpoints are feedforward product registers behind one of
four hold buffers on tap registers (``eq/adapt/taps[4]``, ``[62]``, ``[73]``,
``[77]``). Detailed routing started from this database, since the cause was
known and local; the ECO stage (``flow/scripts/eco.tcl``) takes the loads of
such buffers back to their drivers on the routed database.

Detailed route and fill
-----------------------

The detailed router took 70 minutes on eight threads, with a peak of
37.8 GB, and ended with no marker after 9 iterations. Its first pass left
24,549 markers, against 34,937 in the trial route of R2 with the platform's
uniform adjustment, most of them still M2 end-of-line keep-out (8,751),
spacing and shorts beside pins:

.. list-table:: Markers per iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
     - 7
     - 8
   * - Markers
     - 24,549
     - 2,705
     - 1,679
     - 55
     - 4, 3, 3
     - 18
     - 0

Signal wire came to 663,965 um (M2 141,550, M3 208,855, M4 162,361, M5
47,171, M6 100,747, M7 3,279) with 993,503 vias; nothing is routed above M7.

Fill first stopped on ``DPL-0050 No fillers found for RVTN``: the rows
hold RVT hold buffers and SLVT tree cells, and only LVT fillers were
offered. Detailed routing and fill became separate steps (``5_2_route.odb``,
then ``5_3_route.odb``), so fill restarted from the routed database with the
fillers of all three thresholds.

Extracted timing of the routed design, first as the route stage read it
(``5_route.rpt``) and then from the final stage (``final.rpt``)::

    routed, mode func, extracted
    group         setup_wns    setup_tns   hold_wns     hold_tns
    core_clk         -121.9      -1784.8      -24.7       -170.2

    final, mode func, extracted
    core_clk          -92.1      -1145.7       -0.2         -0.2

    final, mode shift, extracted
    core_clk            0.0          0.0        0.0          0.0

The two differ because the first read of the SPEF lost the core tree's
wires. The clock-tree stage names each buffer's output net after the
buffer, and a SPEF reader then takes the net's internal nodes
(``core_clk_leaf_113:102``) for pins of the instance (STA-1652, seen first
in the views' session). The final stage (``flow/scripts/final.tcl``)
renames the 1,084 such nets before extracting, which also keeps the
netlist legal Verilog. The figures of the final stage are R5's. The lane
clocks and the bounded crossings meet setup and hold in both modes.

ECO
---

The ECO stage read the routed database with its extraction, found five
hold buffers on failing setup paths, moved six of their loads back to the
drivers and left four (SRAM write-data pins) behind the buffers. Before
routing, setup at SS went from -121.9 to -98.5 ps (TNS -1,785 to -1,181 ps)
with the edited nets unannotated; these figures carry the SPEF fault
described above. Its detailed route then spent 48 minutes
in three passes over the whole die (25, then 17 markers) and stopped::

    [ERROR DRT-1231] Pin lanes\[3\].receiver/previous_ctrl\[0\]$_DFFE_PP_/SI does not have access point

The pin belongs to a net that the ECO had not touched. The stage is now run
only with ``FLOW_ECO=1`` until the wires of such nets are removed and routed
with the edited ones, and the final database of R5 is the routed
``5_3_route.odb`` with the renamed nets. The ECO's edits are therefore not
in R5's layout.

Sign-off run
------------

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in the working tree at
commit 14873e3, on the build folder that R5 had filled from empty with the
stages above. It wrote the GDS and the views, then ran ``signoff run`` with
every group beside the own checks.
The sign-off run read the pending list as it stood before this pass, so its
verdict is ``SIGNOFF FAIL`` (24 passed; failed: rtl, slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record); the misses were then listed in ``signoff/pending``, and a second run of the failing timing groups alone
(``--only slack,electrical,clocks``) confirmed that the rows cover them:
``SIGNOFF PARTIAL`` with slack, clocks and electrical open and nothing
failed. The ``rtl`` rows were not run again.

.. list-table:: Sign-off groups, R5
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - mutants: one control survivor, ``estimate_running``'s reset value
   * - gatesim
     - pass
     - 14 of 14, synthesized and final netlist
   * - size, structure, crossings, equiv
     - pass
     - 94,569 cells after synthesis; final netlist proved equal to it
   * - rtl
     - fail
     - 242 of 10,355 registers differ or are undecided; not diagnosed
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - func setup -92.1 ps at SS (28 endpoints), +231.6 at TT, +320.8 at FF;
       shift setup +619.8 at SS; hold -8.1, -2.0 and -0.2 ps at SS, TT and
       FF in both modes, one endpoint each
   * - clocks
     - fail
     - one clock pin at 67.3 ps of slew at TT against 60
   * - electrical
     - fail
     - scan-enable net unbuffered (about 10,500 pins over the slew limit);
       one output at 107.5 fF against 92.2; 39 ports without a buffer
   * - placement, macros, grid
     - pass
     - 51.4% utilization
   * - power, ir
     - pass
     - 94.0 mW at TT on the workload run (78.5 mW of it the SRAM macros'
       estimates); static drop 1.52% (10.7 mV) on VDD and on VSS against 2%
   * - routing
     - pass
     - 663,966 um of signal wire, 993,503 vias, no marker after the check's
       own pass (56 minutes, two regions checked again in smaller tiles)
   * - drc, lvs
     - pass
     - the deck ran on 132 of 660 windows; 57,416 markers in 18 rules that
       stock blocks also break are not judged; macros are black boxes
   * - antenna, frozen, rebuilt
     - not applicable
     - the kit has no antenna rules; nothing is frozen or rebuilt
   * - goals
     - pass
     - ``burst_cycles`` 881 against 2,048
   * - record, levels, faults
     - not applicable
     - ``runs/signoff.csv`` written by this run (``--record``); no hardened
       block; no project fault listed

Own checks (``build/signoff/own``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Result
     - Figure
   * - scan-shift-final
     - pass
     - 16 chains on the routed netlist (10 x 775, 2 x 774, 4 x 254)
   * - reset-x
     - pass
     - no unknown control output after reset; the broken queue fails
   * - clock-report
     - fail
     - core SS 235.0 to 335.4 ps (skew 100.4), FF 167.1 to 230.5 ps (skew
       63.4); lanes at most 135.1 ps and 23.3 ps of skew
   * - gray-report
     - pass
     - worst spread 124.0 ps and latest arrival 460.1 ps at SS, 67.1 and
       290.6 ps at FF
   * - layout-figures
     - pass
     - SLVT 1.17% of cells, 51.4%, 1.402:1
   * - floorplan-check
     - pass
     - 109 of 109 items
   * - the failing cases
     - pass
     - every check failed on its bad input; the rules of
       ``scan-shift-final-bad`` (inverted twice) and ``clock-report-bad``
       (wrong name for the cut database) were faulty in this run, and both
       were mended and rerun on the same database

Not done in this pass: the ECO's edits, a buffered scan-enable net, hold
repair on extracted parasitics, and the window of the core clock. The ECO
stage, the rename of clock nets and the fill of every threshold were added
while R5 ran, and the stages after the route were rerun from their saved
databases.
