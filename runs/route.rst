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
