R5: first full pass to GDS
==========================

R5 is the first run of the current design through every stage, from an
empty build folder: synthesis, floorplan, placement and scan at commit
9924c0f's sources, the clock tree at c575f80, global and detailed routing
and the ECO at 75f70b7. The RTL is the same in all three (last changed at
270f4bb). Every OpenROAD session ran on eight threads.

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

Extracted timing of the routed design (``5_route.rpt``)::

    routed, mode func, extracted
    group         setup_wns    setup_tns   hold_wns     hold_tns
    core_clk         -121.9      -1784.8      -24.7       -170.2

    routed, mode shift, extracted
    core_clk            0.0          0.0      -24.7       -158.4

The lane clocks and the bounded crossings meet setup and hold in both modes.

ECO
---

The ECO stage read the routed database with its extraction, found five
hold buffers on failing setup paths, moved six of their loads back to the
drivers and left four (SRAM write-data pins) behind the buffers. Before
routing, setup at SS went from -121.9 to -98.5 ps (TNS -1,785 to -1,181 ps)
with the edited nets unannotated. Its detailed route then spent 48 minutes
in three passes over the whole die (25, then 17 markers) and stopped::

    [ERROR DRT-1231] Pin lanes\[3\].receiver/previous_ctrl\[0\]$_DFFE_PP_/SI does not have access point

The pin belongs to a net that the ECO had not touched. The stage is now run
only with ``FLOW_ECO=1`` until the wires of such nets are removed and routed
with the edited ones, and the final database of R5 is the routed
``5_3_route.odb``. The ECO's edits are therefore not in R5's layout.
