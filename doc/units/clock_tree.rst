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

Every core path passes the same chain of cells, so that gated registers,
free registers and macros see the same number of stages:

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Stage
     - Cell
     - Placement and load
   * - root
     - BUFx24 SLVT
     - at the ``core_clk`` pin, so the port drives only its input
   * - detour
     - BUFx24 SLVT
     - east or west of the trunk buffer at a calibrated offset, or none
   * - trunk
     - BUFx24 SLVT
     - centre of the branch buffers
   * - branch
     - BUFx24 SLVT
     - 40% of the way from the trunk to the centre of at most 8 mid buffers
       and clock gates
   * - padding
     - BUFx4f SLVT, none to eight in series
     - at the input of an early mid buffer or clock gate
   * - mid or gate
     - BUFx12f SLVT, or the clock gate as ICGx4 SLVT
     - centre of at most 16 leaves (4 for a gate)
   * - leaf
     - BUFx16f SLVT
     - centre of at most 20 register clock pins, or at one macro clock pin

We chose the cells and the shape from the window that the core tree must meet
at both corners:

- SLVT buffers keep the highest fast-to-slow delay ratio in the kit (0.62 to
  0.66 for BUFx16f and BUFx24, against 0.55 to 0.59 for LVT and RVT).
- Sinks are grouped by recursive halving of their bounding box, so one leaf
  and one mid level reach every register. The tree builder's H-tree needed
  six buffer levels for the same sinks.
- A clock gate takes the place of a mid buffer, driven by a branch buffer and
  driving leaves of its own, so a gated path has no extra stage. A gate with
  more than 4 leaves is cloned with the same enable and scan enable (the
  eight gates of the tile become 61). With 8 leaves an ICGx4 took 78 ps at
  SS against 36 ps for a BUFx24 mid buffer, so gated registers came 40 ps
  late. Four leaves a gate and BUFx12f mid buffers bring the two close.
- Branch buffers placed at their groups' centres left the trunk net long and
  heavily loaded, and the branch inputs arrived over 62 ps at SS. Moved 40%
  of the way toward the trunk, they keep the trunk net short and drive the
  long wires themselves.
- After the tree is connected, each mid buffer and clock gate is measured
  by the latest register or macro pin under it at SS. One that arrives more
  than 12 ps before the latest gets a BUFx4f at its input, one a round for
  up to eight rounds. This balances what the placement of groups cannot,
  mostly wire length from the branch buffers.
- Macro clock pins never reach the tree builder's macro tree. Each gets a leaf
  of its own in the register tree, because its 25 fF load equals about forty
  register clock pins.
- The wire from the root through the detour to the trunk is shared by every
  path. Its length is set in the stage by halving the detour's offset until
  the latest sink at SS lands at 330 ps. Branch balancing afterwards adds
  about 10 ps to the latest sink (R6: 339.6 ps), which leaves 10 ps to the
  limit. Where the latest sink is already later than the target, the detour
  is removed, since it would only add a stage.

Clock nets are estimated on M6 and M7, M6 for horizontal and M7 for
vertical wire (``set_wire_rc -clock -layers {M6 M7}``, about 12 ohm/um), and
routed on M4 to M7. The root, detour, trunk and branch nets, which carry the
long wires, get a non-default rule with double spacing on M6 and M7
(``clock_double_spacing``), and global routing puts them there. In R5 the
tree was estimated on M5 (19 ohm/um): the one mid buffer that needed no
padding, on the longest branch wire, came out 45 ps early after routing,
because its wire went to M6 and M7, while the padded branches kept their
cell delay. That single branch made the whole 100 ps of skew at SS (the
other 92 items spanned 291 to 335 ps). With every clock net held to M6 and
M7 and the rule on all 642 nets above the leaves, global routing of R6 did
not converge (after 50 extra iterations it began to drop the rule net by
net), so the leaves and mid nets route on M4 to M7 as before.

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
