Clock trees
===========

The tile has five clock trees. The core tree is our own construction in the
clock-tree stage ``flow/scripts/cts.tcl``, with its procedures in
``flow/cts/session.tcl``; the four lane trees come from the tree builder. The
stage reads the scan-stitched database and writes ``4_cts.odb``. The tree
builder alone (``flow/cts/stock.tcl``, ``4_cts_stock.odb``) is kept as the
comparison.

Core tree
---------

From R13 on, the core tree is distributed by an H-tree. Every core path
passes the same chain of stages, so that gated registers, free registers
and macros see the same number of cells:

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Stage
     - Cell
     - Placement and load
   * - root
     - BUFx24 SLVT
     - 2 um south of the ``core_clk`` pin on the north edge (114.2 um), so
       the port drives only its input
   * - feed
     - BUFx24 SLVT
     - halfway from the root to the centre of the core
   * - H-tree, four levels
     - BUFx24 SLVT
     - centre of the core, then two matched arms a level: a quarter of the
       core's width east and west, a quarter of its height north and south,
       an eighth of the width, and an eighth of the height to the taps
   * - branch
     - BUFx24 SLVT
     - at one of the 16 taps, driving at most 6 mid buffers and clock gates
       of the tap's nearest items; a tap with more items has more branch
       buffers side by side
   * - padding
     - BUFx4f SLVT, none or more in series
     - at the input of an early mid buffer or clock gate, judged on a trial
       global route
   * - mid or gate
     - BUFx12f SLVT, or the clock gate as ICGx4 SLVT
     - centre of at most 16 leaves (4 for a gate) within 50 um of
       half-perimeter
   * - leaf
     - BUFx16f SLVT
     - centre of at most 20 register clock pins within 25 um of
       half-perimeter, or at one macro clock pin

H-tree
~~~~~~

R12's trunk was one BUFx24 driving 28 branch buffers over a 146 um star
net. Each branch's arrival depended on where it tapped that net: the
frequency estimator's branches, on its far end, saw 160 ps of slew and came
15 to 17 ps after the earliest branch, and the tree stage had padded them on
placement estimates that put the net 12 ps short. The skew at SS came out at
91.9 ps against R11's 77.6 ps (runs/closure.rst, R12). A trunk whose delays
depend on where a placement puts its taps moves with every placement change,
so R13 replaces it with a structure whose delays are fixed by construction.

The sink map chose the shape. On R12's scan-stitched placement the core
clock has 9,144 register clock pins and 19 macro clock pins:

- Registers cover the whole core. The densest band is y = 80 to 160 um
  across the full width, where the equalizer's pipeline (2,856 registers
  behind one clock gate) and the free registers of the deskew and writer
  units lie. The frequency estimator's 1,312 gated registers fill the
  north-west corner (x = 17 to 109 um, y = 107 to 210 um, 1,309 registers
  and the three estimator stores), up to the west edge. About 1,300 registers stand south of y = 85 um in the channels
  between the burst buffers and in the west, beside the elastic buffers.
- Macro clock pins lie on three edges of the logic: the four tap stores and
  three estimator stores on the north edge (y = 209 um), the eight burst
  buffers facing north at y = 84 um, and the four elastic buffers' read
  clocks on the west edge (x = 7 um).

No spine reaches that map with matched taps: a spine along the dense band
leaves the north-west corner and the south channels 60 to 100 um from any
tap. An H-tree over the whole core gives 16 taps at the centres of a 4 x 4
grid of cells of 73.2 by 52.2 um, so that no item lies more than about
60 um (Manhattan) from its tap, and every path from the centre to a tap has
the same length (73.2 + 52.2 + 36.6 + 26.1 um) and the same four buffers.
Each H-tree buffer drives two loads; each branch buffer at most six.

Three points of the grid fall on macros and move to the nearest free point
along an axis, with their subtrees: the lower-right quadrant's two
third-level buffers (x = 184 um lies on burst buffers 3 and 4, and
x = 257 um on the clearance of burst buffer 6) go 15.9 um west and 1.9 um
east, and the north tap at x = 184 um goes 12 um west, off tap store 1.
The lower-right second-level net therefore carries arms of 52.4 and
38.4 um where the others carry two of 36.6 um, and its branch inputs
arrive a few picoseconds apart; the balancing below takes that up.

The south arms of the third level run at y = 53.3 um, inside the row of
burst buffers. The macros block M1 to M4, so such an arm can cross a
macro only on M6, which it shares with every signal that crosses the row.
Where that M6 is full, a route that ignores wire resistance sends the arm
round the row on M4 and M5, at about 20 ohm/um and nearly twice its span.
The tree stage's trial route and the global-route stage are therefore
resistance-aware (``global_route -resistance_aware``), which puts the long
tree nets on M6 and M7.

The arms of the first two levels are longer than 60 um (146.3 um and
105.6 um of net for the two arms together). A repeater in each would add a
stage to every path, about 30 ps at SS, where the latest sink already
misses the window's 350 ps; with two loads of 2.3 fF each, those nets keep
their slew well under the 80 ps that the tree's nets are held to (52 ps
and 36 ps at SS on R13's trial route). The root's net to the centre,
136 um with one load, read 100 ps of slew at SS on R13's first trial
route, so a feed buffer halfway splits it into two nets of 67 um (38 ps).
Taps in the dense band take up to 34 items, and their third-level buffers
then drive up to ten branch buffers on a 54 to 67 um net. The tree stage
prints every tree net's loads, length and worst load slew at SS on its
trial route.

Branch balancing
~~~~~~~~~~~~~~~~

After the core and lane trees are built and legalized, the stage routes
the whole block globally, with the layer adjustments of the global-route
stage, and reads the tree's delays from those routes
(``estimate_parasitics -global_routing``). Each mid buffer and clock gate
is then measured by the latest register or macro pin under it at SS. The
target is the latest item before balancing, but no less than 382 ps, and
an early item gets as many BUFx4f in series at its input as its gap
holds, rounded to the nearest (a BUFx4f adds 14 to 17 ps at SS, counted
as 15). Later rounds move an item by one buffer where it is more than
half a buffer off the target: an early item gets one more, and a late
one loses the buffer at its input, always in the direction of its first
move, so every item ends within half a buffer of the target. Each round
routes the changed nets incrementally before it reads the delays again. R12 padded on placement
estimates, one buffer a round wherever an item was more than 12 ps early;
on R13's first trial route that rule raised the target with its
overshoots from 381.2 to 421.5 ps in seven rounds.

In R13 the stage padded 376 buffers in two rounds and left the items at
376.4 to 392.2 ps at SS on its trial route (316.7 to 383.6 ps before). On
the final database the core tree reads 313.6 to 368.6 ps at SS (55.0 ps of
skew) and 214.2 to 255.4 ps at FF (41.2 ps), and its root, feed, H-tree and
branch nets carry at most 56.9 ps of slew at SS (``runs/closure.rst``,
R13). The routed delays came out lower than the trial route's, by about
20 ps at the latest sink, and alike across the tree, so the balance held.

The target's floor of 382 ps holds the tree at the figures that the
window's miss is listed with (no sink later than 368.8 ps at SS, none
earlier than 214.4 ps at FF). The routed tree sits about 24 ps under the
trial route's items at SS, and its latest sink follows the latest item,
so items left over the target by rounding set the late end. The whole
tree follows the target, so it sets both ends of the miss, and below it the fast corner falls faster than the
slow one gains: a padding buffer keeps about two thirds of its delay at
FF (14 to 17 ps at SS, 9 to 10 ps at FF).

On the full route some items land away from their trial-route figure, and
the latest SS sink and the earliest FF sink then lie in different items.
The repair stage (``flow/scripts/eco.tcl``) therefore reads every item's
latest SS sink and earliest FF sink on the routed extraction before its
repairs. An item whose latest sink is past 366 ps at SS loses the padding
buffer at its input, if its earliest sink stays at 216 ps or later at FF
without it, and an item whose earliest sink is before 216 ps at FF gets
one more, if its latest sink stays at 366 ps or earlier at SS. Its report
(``6_eco.rpt``) lists each item that it changed. The own check
``clock-report-listed`` holds the final tree to the listed figures. The trial
figures of this rule are in ``runs/closure.rst`` (R18).

The rest of the tree keeps R12's rules:

- SLVT buffers keep the highest fast-to-slow delay ratio in the kit (0.62 to
  0.66 for BUFx16f and BUFx24, against 0.55 to 0.59 for LVT and RVT).
- Sinks are grouped by recursive halving of their bounding box, so one leaf
  and one mid level reach every register.
- A clock gate takes the place of a mid buffer, driven by a branch buffer and
  driving leaves of its own, so a gated path has no extra stage. A gate with
  more than 4 leaves is cloned with the same enable and scan enable. With 8
  leaves an ICGx4 took 78 ps at SS against 36 ps for a BUFx24 mid buffer, so
  gated registers came 40 ps late. Four leaves a gate and BUFx12f mid
  buffers bring the two close.
- Macro clock pins never reach the tree builder's macro tree. Each gets a leaf
  of its own in the register tree, because its 25 fF load equals about forty
  register clock pins.
- Leaves and mid buffers are halved until they hold at most 20 registers
  within 25 um of half-perimeter, or 16 leaves within 50 um. Halved by
  count alone, in R12 and in R13's first trial, some mid nets reached
  145 to 175 um (a tap store's leaf 214 ps of slew at SS) and some leaf
  nets over 100 um. The scan stage groups flops by the same rule.
- The spare flip-flops (see the spare cells section of
  ``doc/units/backend.rst``) are left out of the grouping and join the
  nearest free leaf once the tree stands. Grouped like registers, 20 of
  their 51 clusters lay more than 15 um from any core register and made
  leaves and mid buffers of spares alone, the earliest items of the tree.
- R12's wire detour beside the trunk buffer, which set the latest sink at
  330 ps on placement estimates, is gone: the H-tree sets the insertion.

Clock nets are estimated on M6 and M7, M6 for horizontal and M7 for
vertical wire (``set_wire_rc -clock -layers {M6 M7}``, about 12 ohm/um), and
routed on M4 to M7. Resistance-aware global routing puts the root, feed,
H-tree and branch nets on M6 and M7. The root, H-tree and branch nets, which carry the long
wires, get a non-default rule with double spacing on M6 and M7
(``clock_double_spacing``). In R5 the tree was estimated on M5
(19 ohm/um): the one mid buffer that needed no padding, on the longest
branch wire, came out 45 ps early after routing, because its wire went to
M6 and M7, while the padded branches kept their cell delay. With every
clock net held to M6 and M7 and the rule on all 642 nets above the leaves,
global routing of R6 did not converge (after 50 extra iterations it began
to drop the rule net by net), so the leaves and mid nets route on M4 to M7
as before.

Leaves hold at most 20 register clock pins (``clock_leaf_limit`` in
``flow/settings.tcl``, 24 in R5, where one leaf reached 67 ps of clock slew
at TT). The scan stage groups flops by the same rule, so that neighbours in
a chain share a leaf (see the scan chains section).

Window
------

A core sink needs at least 280 ps of insertion at FF and at most 350 ps at
SS, so every path may lose at most 70 ps from SS to FF, less the skew at the
two corners. Only cell delay shrinks at FF, wire delay does not. Each stage
of the tree loses 7 to 15 ps, and the port's own driver (the SDC's BUFx2)
loses 14 ps. The earliest path of the real design loses about 80 ps, and a
tree with no detour and no branch level would still lose about 60 ps, which
leaves under 10 ps for skew. Extra wire cannot close the gap either, because
a net long enough to add 100 ps reaches the Liberty slew limit and slows the
next buffer at SS more than at FF. The window therefore cannot be met by a
tree of this kit under this SDC, and the detour buys FF insertion with wire
only as far as the SS limit allows. The figures and the cause are in
``runs/cts_trial.rst``. The fast-corner insertion stays a listed miss.

R13's H-tree passes more stages (root, feed, four tree levels, branch,
padding, mid buffer or gate, leaf), and every core path loses 100.3 to
117.5 ps from SS to FF. At SS its latest sink arrives at 368.6 ps, 18.6 ps
over the window, because the padding brings every item up to the latest
one, a clock gate under the dense band's heaviest third-level net. R11's
latest sink arrived at 369.6 ps and R12's at 383.4 ps.

Lane trees
----------

Each lane tree is built by the tree builder from its port net with the same
SLVT buffers, and its register file's write clock joins the nearest leaf
afterwards. The lane limits (250 ps, 80 ps of skew) leave a wide margin.

Reports
-------

Both reports load one corner a session (SS or FF), read the SDC of the mode
with propagated clocks, and estimate parasitics from placement, or read a
SPEF when one is given. Each prints a table, one verdict line a domain or bus,
and exits non-zero on any miss. A check that finds nothing to measure fails.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Checks
   * - ``make clock-report``
     - ``scripts/clock_report.tcl``: per clock, the earliest and latest
       insertion and the skew over every register clock pin and every macro
       clock pin, the sink count, and sinks that no clock reaches. Derates are
       removed, since the window belongs to the tree.
   * - ``make clock-report-listed``
     - ``scripts/clock_listed.py``: the core tree in clock-report's SS and
       FF reports against the figures of its listed miss (latest sink at
       most 368.8 ps at SS, earliest at least 214.4 ps at FF, skew at most
       80 ps). A missing corner or an unreadable report fails.
   * - ``make tree-stages``
     - ``scripts/tree_stages.tcl`` and ``scripts/tree_stages.py``: the
       core clock's arrival and slew at the input of every tree cell and
       sink, a table by stage, the paths of the latest and earliest sinks,
       and a row per third-level subtree. It fails when a corner has no
       table or a pin has no core clock arrival.
   * - ``make gray-report``
     - ``scripts/gray_report.tcl``: the six-bit synchronizers inside each
       elastic buffer (the instance above the two-clock register file), their
       launching registers, and per bus the spread of data arrival at the first
       stage and the latest arrival after the launch edge. For every bit it
       also lists the launching register, the launch clock's arrival at that
       register's clock pin and the data arrival at the first stage's D pin.
       The SDC's derates stay on.
   * - ``make clock-report-bad``
     - the clock report with lane 0 held to 60 ps
       (``tests/cases/clock_tree``), and on a copy of the tree with one lane 0
       register cut off its leaf; both must fail and name the miss
   * - ``make clock-report-listed-bad``
     - the listed-figure check on R17's report lines (latest sink 402.1 ps
       at SS), which must fail and name the SS miss
   * - ``make gray-report-bad``
     - the Gray report with a 5 ps spread limit, which must fail on every bus

.. list-table:: Limits
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Insertion (ps)
     - Skew or spread (ps)
   * - ``core_clk``, both corners
     - 280 to 350
     - 80
   * - ``lane0_clk`` to ``lane3_clk``
     - 250 or less
     - 80
   * - Gray bus, first stage
     - 1,000 or less from launch
     - 300
