R10: the flow from an empty build folder on a new machine
=========================================================

R10 ran the flow from an empty build folder at b79b6a4, on a new machine
(Intel Xeon at 2.0 GHz, 15 cores, 48 GB), eight threads throughout, through
synthesis, floorplan, placement, scan, the clock tree, global and detailed
routing and fill (``make route``). The stages up to fill have the same
scripts as the ones that made R7's routed database, which release 1.0's ECO
read (their content stamps are unchanged since; b79b6a4 changed only the ECO
stage), so R10 shows whether ``make`` rebuilds that database from committed
files on another machine.

The figures that R7 recorded came out the same::

    global route, after design, setup and hold repair, mode func
    core_clk          -39.4       -104.1        0.0          0.0
    hold cells on paths under 20 ps of setup slack removed: 1 of 1
    macro input delay cells, round 0: 220
    macro input delay cells, round 1: 8
    detailed route: 23,984 markers after the first pass, 2,812 after the
    second, 0 at the end
    routed, mode func, the route stage's extraction: hold -12.8 ps
    (R7's ECO read -12.8 ps on R7's routed database)

Wall times on this machine, against R7's where they were recorded:
synthesis 5 minutes, global placement 20.5 minutes, the clock tree 18
minutes, global route 13 minutes, detailed route 1 hour 55 minutes with
7 minutes of pin access (R7: 65 minutes; the first pass took 40.7 minutes
against R7's 20), fill and extraction 8 minutes: 3 hours from synthesis to
the filled database. CI on a clean clone of b79b6a4 with an empty HOME
passed beside it in 29.3 minutes (``ci: 9 passed, 0 failed``), 26.9 of
them in synthesis, floorplan and global placement.

The ECO stage (``make eco``, ``eco.tcl`` as in R9b) then ran on R10's
filled database, eight threads, and ran to the end for the first time in
its present form. Its edits are R9b's, figure for figure (384 cells added,
681 nets changed, 96,541 nets lose their wires and keep their guides). The
route of the whole block had 24,263 markers after its first pass, 2,821
after the second, 1,700 after the third (the route stage: 23,984, 2,812,
1,709), 38 after the fourth and 0 at the end; no pin lacked an access point.
The stage took 2 hours 19 minutes, 1 hour 50 minutes of it in detailed
routing, at 39.9 GB at most. Its report, from ``eco_report.tcl`` on the
ECO's own extraction (the worse of SS and FF)::

    routed, before the ECO, mode func: hold -1.6 ps (TNS -2.9 ps)
    after the ECO, mode func, extracted: setup and hold met in every group
    after the ECO, mode shift, extracted: setup and hold met in every group
    hold cells: 1930, 196.6 um2
    scan_en in shift: latest arrival 5122.3 ps, 10262 of 10262 SE pins timed
    clock pins over 58.0 ps at SS after the ECO: 11
        writer/plan_data[34], [35], [38], [51], [61] and
        writer/write_path[2].samples[99], [100], [101], [103], [108], [109]

The eleven clock pins are a new weakness. Before the ECO only the two far
sinks read over 58 ps; the new buffer now hangs on the old leaf's own net,
so its input pin and the wire to it load that leaf, and the leaf's other
sinks' slew rises. The limit is 60 ps at TT, and the flow's 58 ps at SS is a
margin on it. A probe session (not a committed check: ``6_eco.odb`` with
``6_eco.spef``, the libraries of one corner, ``func`` constraints, every
core clock pin's slew) read at TT six pins over the limit, the sinks of
``core_clk_leaf_9``, whose far sink got the buffer::

    TT  writer/write_path[2].samples[108]   62.8 ps
        writer/write_path[2].samples[99]    62.2 ps
        writer/write_path[2].samples[101]   61.8 ps
        writer/write_path[2].samples[100]   61.3 ps
        writer/write_path[2].samples[103]   60.8 ps
        writer/write_path[2].samples[109]   60.3 ps
    SS  the same six at 63.5 to 65.9 ps, five writer/plan_data registers
        (the sinks of core_clk_leaf_579) at 58.6 to 59.2 ps

So R10's ECO would miss the clock-pin slew at TT (R8a: 53.2 ps at worst),
unless sign-off reads these pins otherwise. A second probe in the same
kind of session put other cells in ``core_clk_leaf_9``'s place (a
``BUFx16f``, 17 loads): ``BUFx24`` (RVT) left six pins over at TT, worst
64.0 ps, and ``BUFx24`` (SLVT) five, worst 62.3 ps. The wire sets the slew,
as it did in R7. The new buffer ``core_clk_eco_leaf_1`` stands at (168.3,
69.4) um, 36 um west and 10 um north of the leaf at (204.7, 58.9) um, so the
leaf's net gained a branch of about 46 um. The fix to try next is to place
the buffer beside the old leaf, so that the leaf's net gains only a stub and
the buffer drives the long wire to the far sink, and to check every sink of
the old leaf after the move.

The final stage, GDS, views and the sign-off run were not run on R10's ECO
database in this session: the ECO ended about five and a half hours into
the session, and the sign-off run takes about an hour more. Release 1.0
stays the release; the next step is ``make signoff`` at a commit whose ECO
is R10's, from the saved ``6_eco.odb`` where the build folder is kept.


R9: the ECO stage with R8's weaknesses mended
=============================================

R9 ran the ECO stage twice on R7's routed and filled database (the one that
R8a's ECO read), at eight threads. Neither pass reached a final database:
R9a stopped in its route, and R9b was cut off in its route when its machine
was shut down. What they showed shaped the ECO that R10 ran.

R9a
---

The ECO at de296f8 read the constraints again after the SPEF, repaired slew
at 30% of margin without delay cells, gave each edited net a wire
capacitance by ``set_load`` before each repair (the larger of its pins'
half-perimeter and 0.75 * sqrt(pins * box area), times 0.173 fF/um), hung
the far clock sinks' new buffers on their old leaf's net instead of the net
above it, and put a delay cell before each hold endpoint that repair left.
It added 384 cells, changed 681 nets, and took the wires off 8,044 nets:
the edited ones and every signal net with a pin within 1 um of an edited
cell. The route had 14,654 markers after its first pass (21.5 minutes) and
1,033 after its second (23.4 minutes), and stopped in its third, after
about 48 minutes of detailed routing, on ``DRT-1231``: the scan input
``eq/lookahead/k1[11]$_SDFF_PN0_/SI``, on a net that no edit touched, had
no access point. The stage then took that net's wires off and routed again
in the same session, as it was written to: 15,324 markers after the first
pass, then 1,698, 1,108, 681 and 669 after the fifth pass (iteration 4),
and 669 at every pass from there to iteration 40, many of them on nets that
no edit touched (``lane0_clk`` and ``clknet_0_lane2_clk`` against VSS at
the west edge). The run was stopped there.

R9b
---

``eco.tcl`` at b79b6a4 drops the in-session retry and instead takes the
wires off every signal net, keeping the global-route guides, so that the
detailed router routes the whole block as in the route stage, where no pin
lacked an access point. A route that leaves a marker fails the stage. Its
report, up to the route::

    routed, before the ECO: hold -1.6 ps at FF (TNS -2.9 ps)
    slew repair: 90 misses, 6 cells resized, 98 buffers added
    hold repair: 205 endpoints, 197 hold buffers
    second slew repair: 2 misses
    tie cells added to split constant nets: 83
    delay cells at macro inputs: 1
    new leaf core_clk_eco_leaf_0 on core_clk_leaf_579_net (1 sink)
    new leaf core_clk_eco_leaf_1 on core_clk_leaf_9_net (1 sink)
    late hold: writer/est_rd_data[3]/SE -4.2 ps, writer/est_rd_data[14]/SE -4.1 ps,
               each given an HB1xp67 (eco_late_hold_0, _1)
    moved sinks, SS arrival before and on the new leaf (estimated):
               514.4 -> 513.0 ps and 447.4 -> 449.2 ps
    ECO: 384 cells added, 681 nets changed; 96,541 nets lose their wires

Without the wire loads on the clock nets (R9a) the two moved sinks read
500.5 and 435.8 ps on their new leaves, 14 and 12 ps early; with them, within
2 ps of their old arrivals (the ECO session's own estimates at SS, before
routing). The route's first pass
ended at 24,263 markers after 17.4 minutes (the route stage's first pass:
23,984 after 20 minutes). The machine was shut down about an hour into the
route; its result is not known, and none of R9's work had landed.

A check made in R9b's preparation: OpenSTA gives ``set_load`` on a net
precedence over its SPEF. On one edited net, the slew at its far pin read
37.8 ps with the SPEF alone, 238.9 ps with ``set_load 40`` and 12.1 ps with
``set_load 0``, so the ECO's report after the route is made in a session of
its own (``flow/scripts/eco_report.tcl``).


R8: the ECO on the routed clock nets, and release 1.0
=====================================================

R8 redoes only the ECO stage and what follows it (final stage, GDS, views),
from R7's routed and filled database (``5_3_route.odb``, routing at
0e4c9c2). The ECO ran to the end once, at abbd035 (R8a); its final database
went through the final stage, GDS and views, and is the final database of
release 1.0. A second pass with two more fixes (R8b) stopped in its route
and was given up for time. Eight threads throughout.

Clock nets without parasitics
-----------------------------

R7's one clock-pin miss (60.9 ps at TT on
``writer/buffer[6].partial$_DFF_P_/CLK``) led to the cause of all three of
R7's misses. Read by OpenROAD on R7's final database, that pin has 65.7 ps
of slew at SS, the same figure as the sign-off command's; read on the routed
database with the route stage's SPEF, as R7's ECO read it, it had 13 ps, and
the SPEF reader warned of pins that it could not find (``STA-1652``, pin
``core_clk_leaf_613:18 not found``). The clock-tree stage names each
buffer's output net after the buffer, and a SPEF reader takes such a net's
internal nodes for pins of the instance: every clock net of the route
stage's SPEF was read with no parasitics. The final stage renames those
nets, which is why its SPEF and the sign-off command agreed, but the route
stage's tables and R7's ECO timed the tree without wires.

The ECO now renames the nets first (``flow/scripts/net_names.tcl``, shared
with the final stage) and reads an extraction of the renamed routed
database made in a session of its own (``flow/scripts/eco_extract.tcl``).
A first try that extracted inside the ECO session stopped in the router
(``checkConnectivity break, net plan_tdata[14]``, then a crash): extraction
drops the router's patches from the database that it reads.

With the clock wires read, hold before the ECO reads -1.6 ps at FF (R7's
ECO read -12.8 ps on the same database).

The far clock sink
------------------

The pin's leaf, ``core_clk_leaf_579`` (``BUFx16f``), drives seventeen
sinks; sixteen lie within 10 um of it and read 33 to 54 ps at SS, and this
flop lies 48 um away at 65.7 ps. A ``BUFx24`` in its place, tried on the
final database, took 0.3 ps off: the wire sets the slew. The ECO now moves
each sink over 58 ps at SS (the limit of 60 ps holds at TT, about 0.93 of
the SS figure) to a new leaf buffer (``BUFx4f``) beside it, on the net that
feeds its old leaf, so that it keeps the old leaf's depth in the tree::

    clock pin writer/buffer[6].partial$_DFF_P_/CLK: 66.2 ps at SS from core_clk_leaf_579
    clock pin writer/write_path[2].samples[122]$_DFF_P_/CLK: 58.4 ps at SS from core_clk_leaf_9
    new leaf core_clk_eco_leaf_0 on core_clk_mid_22_net for 1 sink(s) of core_clk_leaf_579
    new leaf core_clk_eco_leaf_1 on writer/write_path\[2\].gated_clk for 1 sink(s) of core_clk_leaf_9

After the ECO no clock pin is over 58 ps at SS in the flow's extraction.

R8a
---

The ECO at abbd035 also repaired slew again after hold repair, and its hold
repair found 193 endpoints under the 10 ps margin and added 187 hold
buffers. It added 297 cells in all and rerouted 525 nets; the ECO route
ended at 0 markers after six passes (1,251 markers after the first, 37
minutes, 39.2 GB at most). The final stage read func met and
shift at -1.0 ps of hold at FF on one endpoint. ``make signoff`` ran from a
clean clone of 4da941d (views from R8a committed) beside
``signoff run --release``; both were stopped after about 30 minutes, when
the second ECO pass needed the memory. The groups that had ended::

    PASS  rebuilt, size, structure, design, bench, placement, crossings,
          coverage, grid, equiv, lvs, gatesim, rtl, power, mutants,
          parasitics, corners, macros
    OPEN  slack        fail hold/func/FF: -0.000973 ns, plan_tdata[35] to
                       writer/plan_data[35]$_DFFE_PP_/D; 1 of 22573 endpoints miss
                       (the same in shift)
    OPEN  electrical   fail slew/func/SS: 14 pins over; worst
                       eq/tap_store/place5840/A 0.3249 ns (at most 0.32)

Two causes, each read from the reports:

- Hold. The port budgets count from the register nearest the clock's mean
  arrival (``at_mean_arrival``), which is chosen when the constraints are
  read. The ECO session read them before the SPEF, so the register was
  chosen on placement estimates, and the ECO's hold repair (10 ps of
  margin) read ``plan_tdata[35]`` at 10 ps or more, where the final stage's
  shift table, which reads its constraints after the SPEF, and the sign-off
  command read -1.0 ps. The ECO now reads the constraints again after the
  SPEF.
- Slew. Two of the pins are R7's (``wire10026``, a buffer that slew repair
  added in front of a 70 um wire, is an ``HB1xp67`` delay cell); twelve
  are SE pins behind ``wire10041``, a ``BUFx8`` that slew repair added for
  71 SE pins, at 323 ps. A net that the repair builds is read with no wire
  until the last extraction (``EST-0027``); placement estimates set beside
  the SPEF stopped the repair (``EST-0104``). Slew repair now takes no
  delay cell and keeps 30% of margin in the ECO.

R8b
---

The second pass (at 78a130d's ``eco.tcl``) read the constraints again after
the SPEF and repaired slew at 30% of margin without delay cells. Before the
ECO it read hold at -1.6 ps (TNS -2.9 ps, where R8a read -2.0 ps), and its
slew repair found 90 misses (R8a: 26), resized 6 cells and added 98 buffers;
hold repair added 197 hold buffers. It added 381 cells and rerouted 680
nets. Its route had 2,840 markers after the first pass and 313 after the
second, and stopped at the start of the third, 38 minutes in, on
``DRT-1231`` (``estimator/correlator/p2_im[7]$_DFF_P_/SI`` without an
access point, on a net that no edit touched). The stage removed that net's
wires and started the router again, as it is written to; that route would
have taken another 40 minutes, and the pass was stopped so that the release
could run within the session. A try before it, with placement estimates set
beside the SPEF so that edited nets would not be read without wire, stopped
in the first slew repair (``EST-0104``, inconsistent parasitics state).
``eco.tcl`` is back at the content that made R8a, so that the release
commit builds R8a's database; R8b's changes are in the history at 78a130d
and are the next step.

Release reading (R8a)
---------------------

``make signoff`` from a clean clone of 4ba0e17, whose build folder held
R8a's stages (every content stamp matched, so no stage was redone), with
``signoff run signoff/greigite_bdm.toml --release --out
build/signoff/release`` beside it on the same build::

    make signoff (build/signoff/full, no --record)
    OPEN  electrical   fail slew/func/SS: 14 pins over; worst
                       eq/tap_store/place5840/A 0.3249 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.000973 ns, plan_tdata[35] to
                       writer/plan_data[35]$_DFFE_PP_/D; 1 of 22573 endpoints miss
    PASS  every other group; record 16 of 16 within 2% of runs/signoff.csv
    SIGNOFF OPEN greigite_bdm (not signed off): 27 passed; open: slack,
    electrical; not applicable: lock, frozen, antenna, levels, faults

    --release (build/signoff/release)
    SIGNOFF FAIL greigite_bdm (not signed off): 27 passed; failed: slack,
    electrical; not applicable: lock, frozen, antenna, levels, faults

The run took 57 minutes, the release run 59, both beside CI. The own checks
passed but for ``clock-report``: the core window as before, and now the SS
skew, 89.6 ps against 80. The flop that the ECO moved to a leaf of its own,
``writer/buffer[6].partial``, arrives at 276.9 ps at SS, 16.2 ps before
every other sink. Its new ``BUFx4f`` replaced the old leaf's ``BUFx16f``
and 48 um of wire at the same depth, and the ECO does not match the old
arrival; without that sink the spread is 73.4 ps, as in R7.

Before and after
----------------

Sign-off figures of R7's final database (``build/signoff/r7c``) against
R8a's (``build/signoff/full``); clocks and Gray buses from the project's
scripts on the final SPEF, hold cells and ``scan_en`` from the final
stage's report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - R7
     - R8a
   * - Setup, func, SS / TT / FF (ps)
     - +34.8 / +252.0 / +332.9
     - +34.8 / +251.6 / +333.1
   * - Setup, shift, SS / TT / FF (ps)
     - +615.0 / +734.1 / +797.9
     - +615.0 / +734.1 / +797.9
   * - Hold, func and shift, SS / TT / FF (ps)
     - +26.4 / +8.4 / -8.5 (4 endpoints, TNS -18.5)
     - +25.4 / +13.3 / -1.0 (1 endpoint)
   * - Hold cells
     - 1,831, 186.5 um2
     - 1,921, 195.7 um2
   * - Core insertion SS, skew (ps)
     - 293.1 to 366.5, 73.4
     - 276.9 to 366.5, 89.6 (73.4 without the moved sink)
   * - Core insertion FF, skew (ps)
     - 196.6 to 261.5, 64.9
     - 189.7 to 261.5, 71.8
   * - Lane insertion at most, skew at most, SS / FF (ps)
     - 134.2, 21.8 / 81.6, 16.2
     - 134.2, 21.8 / 81.6, 16.2
   * - Gray buses, worst spread and latest, SS / FF (ps)
     - 115.0, 483.8 / 67.3, 322.7
     - 115.0, 483.8 / 67.3, 322.7
   * - Clock-pin slew at TT
     - 60.9 ps on one pin
     - 53.2 ps at worst
   * - Slew, pins over the limit, SS / TT / FF
     - 6 / 0 / 0, worst 0.325 ns
     - 14 / 0 / 0, worst 0.325 ns
   * - Capacitance, ports without a buffer, rtl
     - none, none, none open
     - none, none, none open
   * - ``scan_en`` in shift
     - 10,262 of 10,262 pins, latest 5,118.2 ps
     - 10,262 of 10,262 pins, latest 5,119.0 ps
   * - Utilization, SLVT share
     - 52.1%, 1.62%
     - 52.2%, 1.63%
   * - ECO route; routing, DRC, LVS
     - 0 markers; ``routing`` passes; DRC and LVS not run
     - 0 markers; ``routing``, ``drc`` and ``lvs`` pass
   * - Grid, IR drop, power
     - whole, 1.52%, 94.8 mW
     - whole, 1.52%, 94.8 mW



R7: hold cells off the shared nets, and the ECO stage
=====================================================

R7 starts from R6's placed database (synthesis to detailed placement at
b0d0461; the only later change among those stages' inputs is the clock
layers in ``flow/settings.tcl``, which no placement stage routes with) and
redoes scan stitching, the clock tree, global and detailed routing and fill
at commit 0e4c9c2. The ECO stage then ran three times on the same routed
database: at 0e4c9c2, at 9fde7bc (stopped by the router) and at cc931cb,
whose result went through the final stage and is the final database. Eight
threads throughout. Detailed routing took 65 minutes to 0 markers (23,984
after the first pass, 2,812 after the second), and the last ECO pass 51
minutes.

Setup on the tap registers
--------------------------

R6's global route showed the cause in its own table: hold repair on
global-route parasitics took the worst setup slack from -18.4 ps to -37.1 ps.
The hold cell sat on a repair buffer that fed both the feedforward products
and the tap store's write data, so the delay that the store's 50 ps of hold
asked for also slowed the products. R7's global-route stage repeats the same
repair, and R7 showed the same step::

    after design, setup and hold repair, mode func, global-route parasitics
    core_clk          -39.4       -104.1        0.0          0.0

Right after hold repair, every hold cell on a path with less than the 20 ps
setup margin that reaches a macro input through buffers now gives its loads
back to its input net, and that net is kept from further hold repair. The
macro input then gets a delay cell of its own (``HB4xp67``) on a net of its
own, placed at its pin, for every macro input with less than 15 ps of hold
slack, and setup repair runs again without buffer removal::

    hold cells on paths under 20 ps of setup slack removed: 1 of 1
    macro input delay cells, round 0: 220
    macro input delay cells, round 1: 8

    after incremental repair, mode func, global-route parasitics
    core_clk            0.0          0.0        0.0          0.0

One hold cell was enough to cause the whole setup miss. The same two
procedures (``route_session.tcl``) run again in the ECO stage on the
extracted parasitics.

Hold and slew margins
---------------------

R6 lost hold between global route and extraction (met at global route,
-12.7 ps at FF on the flow's own extraction). The macro inputs now get
15 ps of margin at global route, and the ECO stage repairs hold on the
extracted layout. R6's slew misses were ``SE`` pins up to 36 ps over the
320 ps limit at FF, which the flow's repair, working to the limit itself,
had left. ``repair_design`` now keeps 20% of slew margin and 10% of
capacitance margin at the tree, at global route and in the ECO stage. The
tree stage leaves constant nets out of the macro isolation (R6: 2.74 ns on
five isolation buffers driving 88 tie-driven pins each).

The ECO stage
-------------

The ECO reads the routed, filled database with its extracted SPEF at SS and
FF, removes the fillers, and edits inside an incremental global route:

- hold cells on failing setup paths that feed a macro are given back (none
  were found in R7), and macro inputs under 5 ps of hold get a delay cell
  (one),
- ``repair_design`` with the same margins (26 slew misses: 4 cells resized,
  24 buffers),
- setup repair with 5 ps of margin (none needed), hold repair with 3 ps and
  ``scan_en`` free (69 endpoints, 40 hold buffers), setup repair again
  without buffer removal,
- legalization with every cell that stood before the edits locked (95,442
  cells), so that only new and resized cells move,
- each net whose pins or cells changed loses its wires (128 nets), and
  detailed routing runs on the whole block.

The stage would reroute a net and run the router again on ``DRT-1231`` (a pin
left without an access point, which stopped R5's ECO); it was not needed in
R7. The router's first pass found 898 markers, and the ECO route ended at 0
markers after eight passes, 40 minutes in all, about 38 GB.

First sign-off reading (R7, first ECO pass)
-------------------------------------------

The sign-off command ran on the first final database with the groups of
R6's partial run and ``routing`` (``--out build/signoff/r7``), and was
stopped in ``routing`` to free memory for the second ECO pass. The groups
that had ended::

    PASS  size, structure, crossings, placement, equiv, rtl, parasitics,
          corners, power, exceptions, constrained, sdc, macros
    FAIL  grid         fail pending/pins: nothing fails under the pending row
    FAIL  ir           fail pending/run: nothing fails under the pending row
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row
                       fail hold/func/FF: -0.00869 ns, plan_tdata[38] to
                       writer/plan_data[38]$_DFFE_PP_/D; 7 of 22573 endpoints miss
    OPEN  electrical   fail slew/func/SS: 42 pins over; worst
                       eq/tap_store/store[3].ram/_168_/A 0.6572 ns
    FAIL  clocks       fail slew/func/TT: 61.067 ps (at most 60),
                       writer/buffer[6].partial$_DFF_P_/CLK; 1 of 10164 pins over

Setup was met at every corner, the grid was whole and the static drop was
1.52% on each rail. Three causes were left, each read from the reports:

- The seven hold misses were input-port paths (``plan_tdata`` into the
  writer's registers), timed from a register near the clock's mean arrival
  to one 59 ps later at FF. The flow's own extraction read them 6.6 ps
  better than the sign-off command, so the ECO's hold margin of 3 ps left
  them. The margin is now 10 ps.
- The slew misses were the loads of tie cells. Synthesis left a
  ``TIELOx1`` driving 177 pins (buffers before a tap store's unused data
  bits), and ``repair_design`` never touches a constant net. The ECO now
  gives each load of a tie cell its own (``repair_tie_fanout``: 201 high
  and 999 low).
- One clock pin saw 61.1 ps at TT (65.9 ps at SS in the flow). The ECO now
  upsizes a leaf buffer (``BUFx16f`` to ``BUFx24``) whose sinks see more
  than 60 ps at SS.

The second ECO pass ran from the same routed database with these changes.

Second and third ECO passes
---------------------------

The second pass gave each load of a tie cell a tie of its own (201 high and
999 low, 1,200 new cells), took hold to 10 ps of margin (97 hold buffers)
and upsized one clock leaf. Its router stopped at the start of the third
pass::

    [ERROR DRT-1231] Pin eq/adapt/taps\[151\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 174 ECO route, attempt 1: DRT-1231

The retry found no pin to reroute, because it read the pin's name from the
session's log file, which is written in blocks (and which an own check had
opened and truncated beside the run, see below). The stage now reads the
router's messages from a tee of the session's output (``utl::teeStringBegin``).
The third pass splits each constant net into groups of at most twelve loads
with a tie cell at each group's centre (83 cells in place of 1,200), so that
fewer new cells stand beside routed pins.

An own check remade the flow
----------------------------

The own checks were running on the first final database when the ECO script
changed. ``gray-report-bad`` depends on the final database, so its make found
the ECO stage out of date and ran it in the same build folder beside the
second pass; the kernel stopped that copy for memory in its detailed route,
and the next own check started a third copy, which was stopped by hand. The
own checks now read the final database as it stands (``make -o``) and never
remake the flow.

Sign-off reading of the final database
--------------------------------------

``signoff run signoff/greigite_bdm.toml --only size,structure,crossings,
equiv,rtl,grid,parasitics,electrical,slack,corners,placement,power,
exceptions,constrained,clocks,sdc,macros,ir,routing -j 8 --record`` on the
final database of the third ECO pass (``--out build/signoff/r7c``), with
the pending list as it stood before R7::

    PASS  size, structure, crossings, equiv, rtl, placement, power,
          macros, parasitics, corners
    FAIL  grid         fail pending/pins: nothing fails under the pending row
    FAIL  ir           fail pending/run: nothing fails under the pending row
    OPEN  electrical   fail slew/func/SS: 6 pins over; worst
                       eq/tap_store/place5840/A 0.325 ns (at most 0.32)
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row
                       fail hold/func/FF: -0.008495 ns, plan_tdata[38] to
                       writer/plan_data[38]$_DFFE_PP_/D; 4 of 22573 endpoints miss

    FAIL  clocks       fail slew/func/TT: 60.877 ps (at most 60),
                       writer/buffer[6].partial$_DFF_P_/CLK; 1 of 10164 pins over
    PASS  exceptions, constrained, sdc, routing (5 of 5 items)

    SIGNOFF FAIL greigite_bdm (not signed off): 14 passed; failed: grid, ir,
    slack, clocks; open: electrical; not applicable: record; not run: lock,
    design, bench, coverage, mutants, gatesim, frozen, antenna, drc, lvs,
    rebuilt, levels, goals, faults

Setup is met at every corner in both modes (+34.8 ps at SS in func), the
grid is whole and the static drop is 1.52% on each rail, so the rows of
setup, grid and IR are removed. Two misses are left, each a few ps:

- Hold at FF on four input-port paths, ``plan_tdata[34]``, ``[35]``,
  ``[38]`` and ``[45]`` into the writer's registers, -8.5 ps at worst. The
  capture register is clocked 59 ps after the register near the clock's
  mean arrival, from which the port's budget counts, and the flow's own
  extraction reads these paths about 6 ps better than the sign-off command
  (-2.1 ps at FF in the final stage's report). The ECO's margin of 10 ps
  was taken against the flow's figure and did not cover the paths.
- Slew at SS on six pins of repair buffers on tap-store write data, 5 ps
  over the 320 ps limit at worst; TT and FF are met. The 20% margin of
  ``repair_design`` was met on the flow's extraction.

- One clock pin, ``writer/buffer[6].partial``, at 60.9 ps of slew at TT
  against 60. The ECO's leaf upsizing reads the clock-pin slew before its
  own edits, and on the routed database this pin was still under its
  threshold of 60 ps at SS, so the leaf kept its size.

The three stay in ``signoff/pending`` with these figures. ``runs/signoff.csv``
holds the figures that this reading recorded (setup +34.8 ps, hold -8.5 ps,
power 94.8 mW, wire length 650,671 um, cell area 12,717 um2). The run took
47 minutes beside the own checks and was not repeated with the renewed
pending list.

Before and after
----------------

Figures of R6's final database against R7's. Timing, electrical, grid and
rtl come from the sign-off command's reports, clocks and Gray buses from
the project's scripts on the extracted final database, hold cells and
``scan_en`` from the final stage's report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - R6
     - R7
   * - Setup, func, SS / TT / FF (ps)
     - -21.8 (TNS -35.9, three endpoints) / +248.3 / +325.6
     - +34.8 / +252.0 / +332.9
   * - Setup, shift, SS / TT / FF (ps)
     - +614.4 / +733.0 / +796.5
     - +615.0 / +734.1 / +797.9
   * - Hold, func and shift, SS / TT / FF (ps)
     - +19.1 / +8.8 / -9.0 (23 endpoints, TNS -83.9)
     - +26.4 / +8.4 / -8.5 (4 endpoints, TNS -18.5)
   * - Hold cells
     - 1,501, 153.1 um2
     - 1,831, 186.5 um2
   * - Core insertion SS, skew (ps)
     - 292.7 to 369.8, 77.1
     - 293.1 to 366.5, 73.4
   * - Core insertion FF, skew (ps)
     - 195.9 to 265.2, 69.3
     - 196.6 to 261.5, 64.9
   * - Lane insertion at most, skew at most, SS / FF (ps)
     - 135.1, 21.2 / 81.7, 15.4
     - 134.2, 21.8 / 81.6, 16.2
   * - Gray buses, worst spread and latest, SS / FF (ps)
     - 114.8, 486.5 / 67.1, 325.4
     - 115.0, 483.8 / 67.3, 322.7
   * - Clock-pin slew at TT
     - met
     - 60.9 ps on one pin (listed)
   * - Slew, pins over the limit, SS / TT / FF
     - 127 / 125 / 284, worst 2.74 ns
     - 6 / 0 / 0, worst 0.325 ns
   * - Capacitance, ports without a buffer
     - none, none
     - none, none
   * - rtl
     - none open
     - none open
   * - ``scan_en`` in shift
     - 10,262 of 10,262 pins, latest 4,927.5 ps
     - 10,262 of 10,262 pins, latest 5,118.2 ps
   * - Utilization, SLVT share
     - 52.0%, 1.63%
     - 52.1%, 1.62%
   * - Detailed route, ECO route
     - 0 markers, 67 min; no ECO; ``routing`` not run
     - 0 markers, 65 min; ECO route 0 markers; ``routing`` passes
   * - Grid, IR drop
     - 32 supply pins open; IR not counted
     - whole; 1.52% on each rail
   * - DRC, LVS
     - not run
     - not run in this reading

Not done in this reading
------------------------

The groups ``drc``, ``lvs``, ``gatesim``, ``antenna``, ``frozen``,
``rebuilt``, ``levels``, ``goals``, ``faults`` and the function groups did not
run in this reading (the function groups passed in CI on cc931cb). A full
``make signoff`` from a clean checkout has not run on R7, and no release has
been made.


R6: closure pass on the frozen outline
======================================

R6 is the first run on the frozen outline of 294.8 x 211.2 um, from an empty
build folder, with every class of R5's sign-off misses attacked where it
starts. Synthesis, floorplan, placement and scan ran at commit b0d0461, the
clock-tree stage at 48bb3d2, global and detailed routing at 3438d29 (the
clock-tree section gives the database edit between them), and fill and the
final stage at 1160b7f. The ECO stage did not run (see below), so the final
database is the routed one (``FLOW_ECO=0``). Every OpenROAD session ran on
eight threads. Detailed routing took 67 minutes to 0 markers (24,156 after
the first pass, 2,819 after the second).

Limits and outline
------------------

The locked limits now plan 95,000 cells from the first synthesis with
``FFE_TAPS`` = 3 (ceiling 190,000) and hold the die to 62,300 um2 at most.
The ``cells_planned`` row left ``signoff/pending``, and the plan gives the
derivation. The floorplan derives every macro and pin offset from the core's
edges, so only the soft-bit pin band needed a new rule (centred between the
burst and tap rows). Synthesis gave 94,031 cells and placement 31,258 um2 of
cells, taps and macros, 51% of the 61,174 um2 core.

rtl
---

The check's 436 points of R5 fell into four causes, read from its
``points.txt`` against the RTL and the synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Cause
     - Points
     - Fix
   * - Yosys recoded ``lane_receiver.phase`` (no reset) and
       ``equalizer.state`` into new codes, so no start state matched, and
       every ``frame_data`` and ``frame_ctrl`` bit behind the phase differed
     - 160
     - ``fsm_encoding`` none on every ``state`` and ``phase``
       (``flow/synth_canonicalize.tcl``)
   * - Bit 0 of the correlator's operand registers and of the odd peak
       position, only ever loaded with 1 and without reset, folded to a
       constant that the check could not pair with the RTL register
     - 102
     - RTL: the constant moved to a wire, the registers one bit narrower
       (commit f325c98, the freeze's one change)
   * - 104 writer read-data flops without a reader, kept inside kept
       modules and then stitched into the scan chains
     - 104
     - ``SYNTH_OPT_HIER`` prunes unread ports across the hierarchy
   * - Multiplier products, carrier-loop phase and lane 0's ``wen_in``
       undecided beside the differences
     - 70
     - none needed; all proved once the others were gone

On unplaced netlists the check went from 333 points to none (6 of 6 items),
and design and bench passed on the changed RTL. On R6's final netlist the
sign-off ``rtl`` check proved every register and macro input; its only two
failing items were the stale pending rows, which are now removed.

Hold into the SRAMs and the hold-cell count
-------------------------------------------

R5's 8,444 hold cells (861.8 um2) were mostly not for the SRAMs: 7,120 of
them drove scan inputs, because the chains ran along a serpentine that mixed
gated and free flops and the tree stage repaired hold with 20 ps of margin.
Three changes:

- The scan stage groups the flops exactly as the tree stage groups leaves,
  and each chain passes from leaf to leaf, so neighbours in a chain share a
  clock buffer.
- Every macro input that shares its net with logic gets its own buffer
  before hold repair (497 nets in R6).
- Hold is repaired with 5 ps of margin after the tree and at global route,
  and the ECO takes up what is left on extracted parasitics.

The tree stage then found 1,268 endpoints under the margin and inserted 957
hold cells, and global routing's repair 262 more. The routed database holds
1,501 hold cells (153.1 um2), against 8,444 (861.8 um2) in R5.

Global route still showed one of R5's setup paths: ``eq/adapt/taps[77]``
through an inverter and an HB4xp67 (143.5 ps at SS) into the feedforward
products, -37.1 ps at SS after hold repair. The isolation buffer sat behind a
repair buffer (``eq/place6049``) that fed both the feedforward logic and the
second tap store, so hold repair delayed the shared buffer. The ECO stage
therefore removes every hold cell on a failing setup path, keeps that
driver's net from further hold repair, and puts a delay cell directly in
front of each macro input that then misses hold. These two steps were run on
R6's global-route database in a trial session: the one hold cell on a
failing path was removed and six macro inputs got a delay cell. The stage
itself did not run in R6. The lasting fix belongs in the tree stage: the
isolation must start at the driver that the macro shares with logic, not at
the last net in front of the pin, and hold repair must be kept off the
shared nets.

Setup
-----

After the tree and repair, placement parasitics: WNS +30.2 ps, no failing
endpoint (the margin was 30 ps). At global route before repair: -18.4 ps,
TNS -51.8 ps; after repair -37.1 ps, TNS -94.5 ps, on the path above. On the
final database's extraction the flow's table gives -21.8 ps (TNS -35.9 ps)
at SS and hold -9.0 ps (TNS -82.1 ps) at FF in func. The fill stage's table
read -46.4 ps and -12.7 ps, because 1,414 clock-tree nets carried their
buffer's name and their parasitics did not annotate until the final stage
renamed them.

Electrical and scan
-------------------

- Ports: ``buffer_ports`` after global placement, ``insert_buffer`` for
  ``scan_en``, and a BUFx4f at every scan port in the scan stage; the port
  buffers and the port nets are kept from later edits. After placement only
  the five clock ports and the sixteen ``scan_in`` (buffered when stitched)
  had no buffer.
- ``scan_en`` is released from case analysis for placement repair, which
  built its tree.
- The shift SDC holds the scan flops' ``SE`` pins at 1 instead of the port.
  On R5's routed database, OpenSTA with the old SDC left 10,124 endpoints
  unconstrained in shift, 5,176 of them the ``SI`` pins of flops behind clock
  gates; with the hold on the flops' pins none was left. CI now runs
  ``check_setup`` in both modes.
- Scan ports sit at the free edge point nearest each chain's end; the
  longest hop, ports included, fell from 325 um to 88 um.

The final stage times ``scan_en`` in shift with the flops' hold lifted:
10,262 of 10,262 ``SE`` pins (scan flops and clock gates) are reached, the
latest at 4,927.5 ps after the core clock edge including the 2,000 ps input
budget, with 5,258.5 ps of setup slack against the 10 ns shift clock.

The sign-off ``electrical`` group found no capacitance miss and no port
without a buffer, so both R5 rows left the pending list. Slew fails on 127
pins at SS, 125 at TT and 284 at FF. The worst five are isolation buffers
from the tree stage, each a BUFx2 that took a tie net's 88 unused tap-store
data pins (2.74 ns at SS); the tree stage now leaves constant nets out. The
rest lie within 40 ps of the 320 ps limit on tap registers' ``SI``, ``QN``
and ``SE`` pins, which the ECO's ``repair_design`` would take up.

Clock trees
-----------

R5's 100.4 ps of core skew at SS came from one item: ``core_clk_mid_23``,
the only branch-level item without padding, arrived 45 ps before the other
92 (which spanned 291 to 335 ps), because the tree was estimated on M5 and
its long branch wire routed on M6 and M7. R6 estimates clock nets on M6 and
M7, and gives the trunk and branch nets double spacing there. Leaves hold 20
register clock pins instead of 24, and the detour aims at 330 ps, since
balancing adds about 10 ps to the latest sink (a first try at 340 ps ended
at 349.4 ps and was stopped).

The first global route of R6, with every clock net held to M6 and M7 and
the spacing rule on all 642 nets above the leaves, had not removed its
overflow after 50 extra iterations and began dropping the rule net by net;
it was stopped. Clock nets route on M4 to M7 again and the rule covers the
31 trunk and branch nets. Rather than build the tree again, the tree
database was edited to that rule (619 nets cleared, 8 of them lane-tree
nets whose rule came from the tree builder), which is what the committed
tree stage now writes except for those 8 lane nets; the rule does not enter
the tree stage's timing. Global route then had no overflow after 5 extra
iterations.

Measured by ``scripts/clock_report.tcl`` on the final SPEF, without derates:

.. list-table:: Core clock insertion (ps)
   :header-rows: 1

   * - Database
     - SS earliest
     - SS latest
     - SS skew
     - FF earliest
     - FF latest
     - FF skew
   * - R5 final
     - 235.0
     - 335.4
     - 100.4
     - 167.1
     - 230.5
     - 63.4
   * - R6 tree stage, placement parasitics
     - 289.8
     - 344.5
     - 54.7
     - 192.8
     - 235.6
     - 42.8
   * - R6 final
     - 292.7
     - 369.8
     - 77.1
     - 195.9
     - 265.2
     - 69.3

The skew target of 80 ps is met at both corners and the earliest sink at SS
is inside the window. The latest, ``estimator/correlator/product_first`` at
369.8 ps, is 19.8 ps past 350: routed, the tree came out about 25 ps slower
than its estimate, because the mid and leaf nets route on M4 and M5 (19 to
20 ohm/um) while the estimate assumes M6 and M7 (12 ohm/um). The next step
is to estimate each net class on the layers it takes, or to trim the detour
on global-route parasitics. From SS to FF every core path loses 91.1 to
117.1 ps (median 107.5 ps), against the 70 ps that the window allows, so the
fast-corner window stays out of reach as before. Lane clocks: at most 135.1
ps with at most 21.2 ps of skew at SS, 81.7 ps and 15.4 ps at FF.

ECO
---

The ECO stage was not run in R6. The fill stage failed three times on the
new ``scan_en`` table (the session kept the func mode's hold on the port, a
path-end property name, and a path end read after the case analysis
changed), and the 35 minutes of its detailed route no longer fitted before
this landing. The stage's DRT-1231 retry, its hold-cell removal on failing
setup paths and its delay cells at macro inputs are therefore untried on a
routed database; its first two steps ran on R6's global-route database
without error.

Before and after
----------------

Figures of R5's final database against R6's. Timing, electrical and rtl
come from the sign-off command's reports, clocks and Gray buses from the
project's scripts on the extracted final database, hold cells and
``scan_en`` from the final stage's report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - R5
     - R6
   * - Setup, func, SS / TT / FF (ps)
     - -92.1 (TNS -1,146) / +231.6 / +320.8
     - -21.8 (TNS -35.9, three endpoints) / +248.3 / +325.6
   * - Setup, shift, SS / TT / FF (ps)
     - +619.8 / +735.5 / +799.0
     - +614.4 / +733.0 / +796.5
   * - Hold, func and shift, SS / TT / FF (ps)
     - -8.1 / -2.0 / -0.2
     - +19.1 / +8.8 / -9.0 (TNS -82.1 in func)
   * - Hold cells
     - 8,444, 861.8 um2
     - 1,501, 153.1 um2
   * - Core insertion SS, skew (ps)
     - 235.0 to 335.4, 100.4
     - 292.7 to 369.8, 77.1
   * - Core insertion FF, skew (ps)
     - 167.1 to 230.5, 63.4
     - 195.9 to 265.2, 69.3
   * - Lane insertion at most, skew at most, SS / FF (ps)
     - 135.1, 23.3 / 82.6, 17.1
     - 135.1, 21.2 / 81.7, 15.4
   * - Gray buses, worst spread and latest, SS / FF (ps)
     - 124.0, 460.1 / 67.1, 290.6
     - 114.8, 486.5 / 67.1, 325.4
   * - Clock-pin slew at TT
     - 67.3 ps on one pin
     - met (the sign-off ``clocks`` group's only failure was the stale row)
   * - Slew, pins over the limit at SS
     - about 10,500 (``scan_en`` unbuffered)
     - 128, worst 2.74 ns on macro isolation buffers
   * - Capacitance
     - one output, 107.5 fF against 92.2
     - none
   * - Ports without a buffer
     - 39
     - none
   * - rtl
     - 242 of 10,355 registers, one macro input
     - none
   * - ``scan_en`` in shift
     - not timed (held at 1 on the port)
     - 10,262 of 10,262 pins, latest 4,927.5 ps
   * - Shift endpoints unconstrained in OpenSTA
     - 10,124
     - none (``check_setup`` in CI)
   * - Longest scan hop
     - 325 um
     - 88 um
   * - Utilization, die
     - 51.4%, 300 x 214 um
     - 52.0%, 294.8 x 211.2 um (62,262 um2)
   * - SLVT share
     - 1.17%
     - 1.63%
   * - Detailed route
     - 0 markers, 70 min
     - 0 markers, 67 min
   * - DRC, LVS
     - pass
     - not run
   * - Grid, IR drop
     - pass, 1.52%
     - 32 supply pins open; IR not counted

Sign-off run
------------

``signoff run signoff/greigite_bdm.toml --only size,structure,crossings,
equiv,rtl,grid,parasitics,electrical,slack,corners,placement,power,
exceptions,constrained,clocks,sdc,macros,ir -j 8 --record`` on the final
database, 29 minutes::

    SIGNOFF FAIL greigite_bdm (not signed off): 12 passed; failed: rtl, grid,
    ir, clocks, electrical; open: slack; not applicable: record; not run:
    lock, design, bench, coverage, mutants, gatesim, frozen, routing, antenna,
    drc, lvs, rebuilt, levels, goals, faults

    FAIL  rtl          6 of 8 items passed
            fail pending/registers: nothing fails under the pending row
    FAIL  clocks       34 of 35 items passed
            fail pending/slew/*: nothing fails under the pending row
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.021824 ns ... 3 of 22641 endpoints miss
            fail hold/func/FF: -0.009014 ns ... 23 of 22573 endpoints miss

The run read the pending list as it stood before R6. The stale rows of
``rtl``, ``clocks`` and ``electrical`` are removed, and ``grid``, ``ir``,
``electrical`` slew, setup and hold stand as rows with R6's figures; the
run was not repeated with the renewed list. ``runs/signoff.csv`` holds the
twelve figures it recorded (power 94.8 mW, synthesis 94,012 cells); ``bench_burst_cycles`` and ``wire_length_um`` there are still those of earlier runs.

Not done in this pass
---------------------

- The ECO stage, the sign-off groups ``routing``, ``drc``, ``lvs``,
  ``gatesim``, ``liberty``, ``rebuilt`` and ``record``, the GDS and the views
  were not run on R6. ``bench``, ``design``, ``mutants`` and ``coverage`` ran
  in CI on the same RTL (commit 3735016), not on R6's database.
- The supply pins of the 16 ``scan_in`` buffers are fixed in the scan stage
  (commit b19964e), which has not run again since.
- Own checks that were not rerun on R6: the failing cases of the clock,
  Gray, layout-figures, floorplan and scan-shift checks (each was seen to
  fail on R5's database in earlier passes), ``reset-x`` (run in CI) and
  ``floorplan-check`` (run in CI on 3735016).
