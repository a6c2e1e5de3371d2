Physical flow and constraints
=============================

The tile is hardened flat as ``greigite_bdm``. Synthesis runs in ORFS; the
floorplan, power grid, pins, scan-flop swap and placement are our own Tcl
stages under ``flow/scripts``, and each stage reads the database of the stage
before it and writes its own under ``build/flow``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Database
     - Content
   * - ``synth``
     - ``1_synth.v``
     - ORFS Yosys at the slow corner, hierarchy kept; cells per unit in
       ``1_synth_units.rpt``
   * - ``floorplan``
     - ``2_floorplan.odb``
     - outline, macros, scan flops, taps, power grid, pins
   * - ``global-place``
     - ``3_global_place.odb``
     - timing-driven global placement, electrical repair
   * - ``place``
     - ``3_place.odb``, ``.def``
     - setup repair, detailed placement, timing reports per mode at SS
   * - ``ci-place``
     - reads ``3_global_place.odb``
     - fails on an SDC query that matches nothing, an unconstrained
       endpoint, an illegal or overlapping macro or an open supply pin
   * - ``floorplan-check``
     - reads ``3_global_place.def``
     - floorplan and scan targets and the forecast of the routed
       utilization (``scripts/check_floorplan.py --phase pre-freeze``)
   * - ``floorplan-check-bad``
     - ``tests/cases/floorplan``
     - the same check on bad floorplans in both phases, which must fail

Every OpenROAD stage runs on eight threads, set in ``flow/settings.tcl`` and
on the command line, so that runs repeat.

Each stage depends on a content stamp under ``build/flow/stamps``, which holds
the hashes of the stage's scripts, settings and constraints and is rewritten
only when one of them changes. A fresh checkout with a build folder from the
same sources therefore redoes nothing, and an edited script redoes its stage
and every stage after it, whatever the files' dates.

Synthesis
---------

Synthesis maps at the slow corner (``CORNER = WC``) with LVT as the first
threshold, so flops and clock buffers are LVT, and no other threshold is
offered to synthesis (``clock_gate`` instantiates ``ICGx1_ASAP7_75t_L``). SLVT is left out of
synthesis: the target allows it on at most 25% of cells, and we add it only
if placed timing shows paths that LVT cannot close, then measure its share.

- ``ADDER_MAP_FILE`` is empty and ``SYNTH_ARGS`` is ``-noabc``, because the
  stock full-adder map gives carry chains that miss 800 MHz in ASAP7.
- ``DFFHQx4`` is in ``DONT_USE_CELLS`` (on the make command line, since the
  platform overwrites the variable), so flops map to ``DFFHQNx1``, which has
  a scan twin.
- ``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0`` keeps every
  module, so cells and slack can be reported per unit and the constraints can
  find the synchronizers by name.
- The macros' LEF and Liberty come from the platform. Their Liberty is typical
  only and serves every corner, with a 10% derate in the SDC.

Floorplan
---------

Data flows west to east along the long side of a 294.8 x 211.2 um die, the
outline fixed at RTL freeze (below). The core is inset by 1.08 um and ends on
whole rows and sites (292.6 x 209.0 um). Every
macro is placed with R0 or MY, since their pins are horizontal M4 on one
vertical edge, and ``place_macro`` puts the mirrored copies on the M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Macros
     - Orientation
     - Place
   * - 4 elastic buffers (``fakeregfile_32x46``)
     - MY
     - flush with the west edge, lane 0 to the north, 45 um apart; pins face
       east to the lane and deskew logic
   * - 8 burst buffers (``fakeram_256x128``)
     - MY, R0
     - one row on the south edge, flush with the east edge, from x = 85 um;
       one carrier's pair (buffers 2c and 2c+1) faces a 20 um pin channel,
       and pairs stand back to back
   * - 3 estimator stores (``fakeram7_128x64``)
     - R0, MY, R0
     - north edge, x = 39 to 109 um; the first faces west toward the writer,
       the second and third face a 20 um channel
   * - 4 tap stores (``fakeram7_64x256``)
     - MY, R0
     - north edge, flush with the east edge, from x = 126 um, as two pairs
       facing 20 um channels

The tap stores with their two channels are 173 um wide, so they cannot sit
wholly in the east half; the row starts at x = 126 um and its centre is at
x = 212 um. The estimator stores end 17 um west of it, and ``core_clk``
enters the north edge in that gap. The middle band between the buffer row
(top at y = 85 um) and the tap stores (bottom at y = 166 um) is 81 um tall.

Rows are cut 1 um around each macro, and a hard placement blockage covers
each macro and its halo. ``tapcell`` drops every row segment narrower than
14 um, so no cell can land in a gap without a tap. The pin channels are
20 um wide, which leaves 18 um rows beside the pins for hold buffers and taps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Edge
     - Ports
     - Place
   * - west (M4)
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_valid``, ``laneN_ctrl``,
       ``laneN_data``
     - a 20 um band just north of lane N's elastic buffer, lane 0 northmost
   * - north (M5)
     - ``plan_*``, ``rpt_*``
     - west of the estimator stores, above the writer
   * - north (M5)
     - ``core_clk``, ``core_rst_n``
     - between the estimator stores and the tap stores
   * - east (M4)
     - ``soft_*``
     - middle band, y = 95 to 145 um
   * - south (M5)
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west of the buffer row

Power grid
----------

- M1 and M2 rails follow the rows.
- M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um pitch, as in the
  platform grid.
- M7 straps of 0.544 um at 10.8 um and M8 straps of 1.6 um at 21.6 um. The
  block's supply pins are the M8 straps, which the hub chip's grid feeds from
  above. Signals stay on M1 to M7.
- The macros' supply pins are horizontal M4 bars; a macro grid connects them
  to the M5 straps that cross each macro.
- The M6-to-M7 vias use a cut pitch of 0.34 x 0.08 um, because pdngen's
  default array puts V6 cuts 34 nm apart and the rule deck asks for 45 nm.

The M7-to-M8 vias use pdngen's default array and have not been through the
rule deck yet.

Scan flops
----------

The floorplan stage swaps every ``DFFHQNxN`` for ``SDFHxN`` of the same
threshold by odb, before the grid is built. ``SE`` joins ``scan_en``, and
``SI`` shares the flop's ``D`` net until the chains are stitched. The reset
synchronizers keep their ``DFFASRHQN`` flops and stay off the chains. The
chain plan is 16 chains, twelve on ``core_clk`` and one on each lane clock.

Global placement
----------------

The stage (``flow/scripts/global_place.tcl``) removes the buffers that
synthesis left (7,083 of them) before ``global_placement -timing_driven``.
The placer's first timing-driven pass strips and rebuilds every buffer tree
one net at a time on one thread. In a timed probe on R10's floorplan at four
threads the stage took 1,341 s, about 1,000 of them in that pass, which
removed 8,047 buffers and inserted 2,616. With synthesis's buffers removed
first, the same probe took 511 s, and the placed ``core_clk`` slack at SS
with ideal clocks was +29.3 ps against +30.8 ps. Run R12 is the first full
run with this stage, and its CI runs are the ones that fall near 20 minutes
(``runs/closure.rst``).

After placement every port gets a ``BUFx4f`` (``scan_en`` by hand, since
``buffer_ports`` leaves out inputs under case analysis), electrical repair
runs with ``scan_en`` released, and the port buffers are kept from later
sizing and buffer removal. Later ``repair_design`` calls (tree, global
route, ECO) go through ``repair_design_beside_ports`` in
``flow/scripts/setup.tcl``: it releases the output port buffers while
``repair_design`` runs and keeps them again after. Without it R12's tree
stage stopped on ``RSZ-3006``, where ``repair_design`` would buffer an
``INVx1``'s 106 um net in front of the kept buffer of ``rpt_tdata[17]``.
The port nets themselves stay kept.

From R13 on, the stage ends by placing the spare-cell clusters
(``flow/scripts/spares.tcl``) after electrical repair, so that no repair
sees them; the detailed-placement stage legalizes them with the rest. The
clusters and their rules are in the spare cells section of
``doc/units/backend.rst``.

Constraints
-----------

There is one SDC per mode (``flow/constraints/func.sdc`` and ``shift.sdc``).
Each creates its clocks and then sources ``common.sdc`` for the ports,
derates and exceptions; the scan budgets follow in the mode file. Times are in
ps and loads in fF. A mode file finds ``common.sdc`` through
``PROJECT_ROOT``, or from the working directory when that is unset.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1,250
     - 10,000
     - 40
     - 8
   * - ``lane0_clk`` to ``lane3_clk``
     - 10,000
     - 10,000
     - 300
     - 8

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget (max / min)
   * - ``laneN_data``, ``laneN_ctrl``, ``laneN_valid`` in
     - ``laneN_clk``
     - 4,000 / 0
   * - ``plan_*``, ``rpt_*`` in and out
     - ``core_clk``
     - 500 / 0
   * - ``soft_*`` in and out
     - ``core_clk``
     - 600 / 0
   * - ``scan_in[0:11]``, ``scan_out[0:11]``, ``scan_en``
     - ``core_clk``
     - 500 / 0 in func, 2,000 / 0 in shift
   * - ``scan_in[12+N]``, ``scan_out[12+N]``
     - ``laneN_clk``
     - 500 / 0 in func, 2,000 / 0 in shift

Every delay counts from the registers' mean clock arrival through
``at_mean_arrival`` once the tree is built, and from the clock edge before.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, clocks
too. Cells and nets carry a 5% derate early and late, and the SRAM and
register-file macros 10%, since their Liberty is typical only. In shift,
``scan_en`` is held at 1 by case analysis. There are no clock groups, no
multicycle paths and no false path that covers setup.

Exceptions:

- Every path from the five reset ports is bounded by
  ``set_max_delay 1000 -ignore_clock_latency`` with ``set_false_path -hold``.
  A reset is asserted asynchronously, and ``core_rst_n`` also reaches
  ``plan_tready``, ``rpt_tvalid`` and ``soft_tvalid`` through the AND with the
  synchronizer's clear. Each reset port carries an input delay of 0 on its own
  clock only so that it has a clock; the bound replaces it.
- Every path from a lane clock into the first stage of a ``sync_2ff``, and
  from ``core_clk`` into one, is bounded the same way. This covers the eight
  Gray pointer buses, ``arm`` and its acknowledge, and the lane status levels.
  The first stages are found by the query ``*/stage1*/D``, which needs the
  synchronizers kept as modules (or their names kept in a flat netlist).

OpenSTA times through a flop's clear arc only with
``sta::set_preset_clr_arcs_enabled 1``. Every stage sets it after reading the
SDC, so repair and the reports see the reset-to-port paths. A timer that leaves it off still matches
the reset bound through the recovery checks of the synchronizer flops.

Outline derivation
------------------

Utilization is cells, taps and macros over the core, measured on the routed
design, and the target is 53% in a rectangle of about 1.4:1. The outline is
sized from a forecast of the routed cell area, not from synthesis area. The
plan's estimate and the first synthesis of the full RTL (``FFE_TAPS`` = 4)
give:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (um2)
     - Plan estimate
     - First synthesis
   * - standard cells after synthesis
     - 8,000
     - 12,220
   * - scan flops at 0.37 instead of 0.29 um2 (6,000 and 10,578 flops)
     - 480
     - 770
   * - hold buffers, 2,575 driven macro inputs, one to five BUFx2 each
     - 225 to 1,130
     - 225 to 1,130
   * - taps and end caps, 6,800 at 0.029 um2
     - 200
     - 200
   * - growth from repair and the clock tree, 8 to 24%
     - 700 to 2,350
     - 1,070 to 3,430
   * - macros
     - 18,950
     - 18,950
   * - total
     - 28,550 to 31,110
     - 33,440 to 36,700
   * - core at 53%
     - 53,900 to 58,700
     - 63,100 to 69,200
   * - core at 1.4:1 (um)
     - 275 x 196 to 287 x 205
     - 297 x 212 to 311 x 222

The first floorplan used a 280 x 200 um die (core 277.8 x 197.6 um,
54,910 um2), which fits the plan's estimate at its low end. The first
synthesis had 102,751 cells against about 50,000 planned, most of them in the
equalizer, and its forecast needs a core of about 300 x 215 um. The die is
now 300 x 214 um (1.40:1, core 297.8 x 211.7 um, 63,040 um2). With
``FFE_TAPS`` at 3, the smallest value, run R3 placed 31,051 um2 of cells,
taps and macros, 49% of the core, before scan stitching, the clock tree, hold
repair and routing.

The outline is fixed at RTL freeze from the routed database of R5, measured
by ``scripts/layout_figures.py`` on ``5_3_route.def`` (fill excluded):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - standard cells, 100,983 (hold buffers and clock tree included)
     - 13,254
   * - taps, 7,483
     - 218
   * - macros, 19
     - 18,952
   * - total
     - 32,424
   * - core at 53%
     - 61,177
   * - core at 1.40:1
     - 292.7 x 209.0 um
   * - die with the 1.08 um margin
     - 294.8 x 211.2 um, 62,266 um2

At 300 x 214 um the same design fills 51.4% of the core. The macro rows fit
the smaller die, and the floorplan stage derives every offset from the core's
edges, so they move with it: the burst row (213.8 um with its channels) and
the tap row stay flush with the east edge, which leaves 79 um of core west of
the burst row, and the soft-bit pins are centred between the burst and tap
rows. The elastic buffers keep their places on the west edge, 25 um above
the core's south edge for lane 3. Run R6 is the first on this outline.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a DEF, the platform LEFs,
``flow/settings.tcl`` and ``flow/config.mk``, and prints every failed item
(``-v`` prints passed ones too). It runs in one of two phases, which differ
in the database they read and in the utilization item:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Target
     - Phase, DEF
     - Utilization
   * - ``floorplan-check``, in CI
     - ``pre-freeze``, ``3_global_place.def``
     - forecast of the routed figure, 53% plus or minus five points
   * - ``floorplan-check-frozen``, in the own checks of ``make signoff``
     - ``frozen``, ``final.def``
     - routed figure as measured, 53% plus or minus one point

The binding utilization figure is the frozen check on the final DEF in
``make signoff``. CI stops at global placement and has no routed database,
so its figure is a forecast. Release 1.1 read 51.2% at global placement, a
forecast of 55.1% and 52.4% routed; the clock tree, hold repair and the
later repair steps make up the difference.

- Utilization: cells, taps and macros over the core (the bounding box of
  the rows), with fill and decap cells (``FILLER*``, ``DECAP*``) left out,
  as in ``scripts/layout_figures.py``. The frozen phase compares this figure
  with 52% to 54%, edges included, and fails on a DEF without routed nets.
  The pre-freeze phase forecasts the routed figure as placed cell area times
  1.16 (the middle of the 8 to 24% growth) plus two BUFx2 on each of the
  2,575 macro inputs, accepts five points either way, because the growth
  band alone spans three points, and fails on a routed DEF.
- Aspect ratio of the core between 1.3 and 1.5.
- Macro count, placement, R0 or MY, no overlap, a keep-out blockage and no row
  within the halo of each macro.
- Macro rows: elastic buffers on the west edge; burst buffers in one row on
  the south edge; estimator stores on the north edge west of the middle; tap
  stores on the north edge east of them with their centre in the east half;
  burst and tap pairs facing a channel of at least 16 um.
- Pin edges as in the table above, and the lanes in order from north to
  south. Stitching moves every ``scan_in`` and ``scan_out`` to the edge
  point nearest its chain, so once the chains are stitched only ``scan_en``
  is judged for its edge, and a note says so.
- Scan: all 33 scan ports, no plain ``DFFHQN`` left and, once ``scan_out`` is
  driven by a scan flop, 16 chains with twelve on ``core_clk`` and one on each
  lane clock. Each chain is traced from ``scan_in`` through ``SI`` and ``QN``,
  past hold and repair buffers. Before stitching the chain count and clocks
  are printed as not judged in the pre-freeze phase, and fail in the frozen
  phase.
- Routing: no signal or clock layer above M7 in the flow settings.

``tests/cases/floorplan`` holds three cases. The target
``floorplan-check-bad``, in CI and in the own checks, runs five checks on
them, requires each to fail, and requires every line of ``expected.txt``
(case, phase and output line) in their output:

- a trimmed floorplan with tap store 2 in R180, ``lane2_clk`` on the east
  edge and signal layers up to M8, in both phases (the frozen run must also
  name the missing wiring and chains);
- a routed core that the macros alone fill to 51.77%, in the frozen phase;
- a routed 14.58 um2 core at 50.00% with 3.00% of fill and decap, which
  would read 53.00% if fill counted, in both phases (the pre-freeze run must
  reject the routed DEF).
