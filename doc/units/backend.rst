Clock tree, routing and hand-off
================================

After detailed placement and scan stitching, four stages take the tile to
GDS and to the views that chip integration reads. Each is a make target in
``flow/route.mk``, reads the database of the stage before it and writes its
own under ``build/flow``. Every OpenROAD session runs on eight threads. Detailed routing of R5 took
70 minutes and 37.8 GB at its peak, so nothing else large runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Target
     - Writes
     - Content
   * - ``cts``
     - ``4_1_cts_tree.odb``, ``4_cts.odb``
     - clock trees, timing repair at SS and FF, detailed placement
   * - ``global-route``
     - ``5_1_grt.odb``, ``5_1_grt.rpt``
     - global route, incremental repair, slack per clock on global-route
       parasitics
   * - ``route``
     - ``5_2_route.odb``, ``5_2_route_drc.rpt``, then ``5_3_route.odb``,
       ``5_3_route.def``, ``5_3_route.spef``, ``5_route.rpt``
     - detailed route; then, as a step of its own, fill and extracted slack
       per clock and mode
   * - ``eco``
     - ``6_eco_input.spef``, ``6_eco.odb``, ``6_eco.def``, ``6_eco.spef``,
       ``6_eco.rpt``
     - routed-database repair and whole-block reroute: nets named after
       instances renamed, slew, setup and hold repair on the extracted
       routed database, every net's wires taken off and the block routed
       again on its guides, fill, extracted slack per clock and mode;
       ``FLOW_ECO=0`` leaves it out
   * - (final)
     - ``final.odb``, ``final.def``, ``final.spef``, ``final.rpt``
     - nets renamed where they share an instance's name, extracted
       slack per clock and mode
   * - ``gds``
     - ``final.gds``
     - KLayout stream of ``final.def`` with the cells' layout
   * - ``views``
     - ``views/``
     - SPEF and Liberty per corner and mode, netlist, LEF abstract, SDC

The tree stage reads ``3_scan.odb``, which the scan-stitching stage writes
from ``3_place.odb``. ``FLOW_PLACED=build/flow/3_place.odb`` runs it on an
unstitched database.

Spare cells
-----------

From R13 on, the base layers carry spare gates for metal-only changes after
tape-out. They are placed by ``flow/scripts/spares.tcl`` at the end of the
global-placement stage, after its electrical repair, in clusters at the
points of a 27 um grid over the core. A grid point whose cluster would lie
within 3 um of a macro is left out, and detailed placement legalizes the
rest with the logic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per cluster
     - Use
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - inversion, select of a multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 4
     - gating, decoding, masking a register's feedback
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - set and clear terms
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - parity, compare, count bits
   * - ``AO22x1``
     - 2
     - two-input multiplexer with an inverter (the kit has no MUX2)
   * - ``BUFx2``, ``BUFx4f``
     - 1, 1
     - repair of a patched net's slew or hold
   * - ``DFFHQNx1``
     - 2
     - a new register on ``core_clk``
   * - ``TIELOx1``
     - 4
     - ties for the cluster's inputs, at most ten each

Every input is tied low. The gates, their ties and the tie nets are kept
from repair and buffer removal (dont_touch), after ``global_connect`` has
joined their supplies, since a kept cell can be neither connected nor
reached by ``global_connect``. The flip-flops stay free of dont_touch,
because the tree builder stops on a kept flop (``ODB-0370``), and their
clock pins are on ``core_clk``: with the clock pin tied, ``check_setup``
reports them as unclocked registers, which fails the sign-off check of
constraints. The core tree then clocks them like any register, so a new
register needs no new clock wire. They are plain ``DFFHQN`` with ``D``
tied, so the scan stage leaves them out of the chains, and the
floorplan check admits a plain flop only with its ``D`` on a spare tie net.

In R13 the grid gave 51 clusters (19 points lay on macros), 1,224 cells and
130.1 um2, 1.0% of the standard-cell area.

Clock tree stage
----------------

The core tree is the construction of the clock-tree trial
(``doc/units/clock_tree.rst``), and the lane trees come from the tree builder
with their register files' write clocks on the nearest leaf. The stage then
works as the sign-off flow expects:

- Both corners are loaded (``define_corners SS FF``) with the LVT, RVT and
  SLVT Liberty of each and the macros' typical views, so that repair sees
  setup at SS and hold at FF in one pass.
- ``::clock_tree_built`` is set and the SDC is read again, because the port
  budgets count from the registers' mean clock arrival, which exists only
  once the tree is built.
- Every macro input that shares its net with logic gets a BUFx2 of its own
  beside the macro pin, made directly in the database. Hold repair then
  delays only the macro's branch, never the logic's setup path. In R5 one
  HB4xp67 on each of four equalizer tap registers, for the tap store's 50 ps
  of hold, sat on all 28 failing setup paths.
- ``repair_design`` runs first, since the clones of a clock gate share one
  enable net, and then setup repair with 30 ps of margin, which R5 lost
  between global route and extraction. Every ``repair_design`` of the tree,
  global-route and ECO stages releases the output port buffers while it runs
  (``repair_design_beside_ports``, ``doc/units/flow.rst``, Global
  placement); in R12's routed database all 119 output port drivers are still
  the kept ``BUFx4f`` on kept port nets. Repair may swap cells to SLVT, and
  the share is measured on the routed design against the 25% limit.
- Hold is repaired with a margin of 5 ps. The HB delay cells are freed for
  this step, since each fakeram input needs 50 ps of hold at every corner
  and plain buffers would take several cells an input. R5 repaired with 20
  ps of margin and ended with 8,444 hold cells, 7,120 of them on scan
  inputs; the chains now follow the clock leaves, and the global-route
  stage and the ECO take up what the smaller margin leaves.
- During hold repair ``scan_en`` is left free. With it held at 0 the shift
  paths into SI are not timed, and with it held at 1 OpenSTA passes no clock
  through the clock gates, so their registers would go untimed.

Routing stage
-------------

- Signals route on M2 to M7 and clocks on M4 to M7, from
  ``flow/settings.tcl``. Global routing is resistance-aware, so the long
  clock nets take M6 and M7, the layers that the tree's delay is estimated
  on. Nothing routes above M7, which leaves M8 to the supply straps that
  form the block's pins.
- Global routing reserves 45% of M2 and 30% of M3 and 15% of M4 to M7. The
  trial route on the R2 placement used the platform's 0.25 everywhere and
  passed global routing, but the detailed router's first pass then took 42
  minutes and left 34,937 markers, most of them M2 end-of-line spacing and
  shorts beside cell pins. It fails on overflow left after 50 congestion
  iterations, and the congestion report then names the edges. Global routing
  is a stage of its own, so detailed routing starts only from a database
  whose guides have been checked.
- Timing is measured on global-route parasitics. Slew and load, setup
  within 20 ps of failing and hold with 10 ps of margin (5 ps until R12)
  are then repaired
  inside an incremental global route, so only the moved and new cells are
  routed again. ``scan_en`` is released for this, so that its own tree and
  the shift paths are repaired too.
- Detailed routing runs up to 40 iterations and writes its remaining
  markers to ``5_2_route_drc.rpt``, which the ECO stage takes up.
- Fill uses the FILLER cells alone, in all three thresholds, since hold
  buffers are RVT and the tree is SLVT and the placer matches each gap's
  implant. Decap cells placed after routing can break spacing to the M1
  wires.
- The database and DEF are written before extraction, which drops the
  router's patches. The SPEF is then read once for each corner, since one
  read annotates only the first.

Routed-database repair and whole-block reroute
----------------------------------------------

The last violations are fixed on the extracted routed database by
``flow/scripts/eco.tcl`` (make target ``eco``, files ``6_eco.*``), and the
whole block is then routed a second time. The edits keep every existing
cell in place, but the route is not incremental: every signal and clock net
loses its wires and keeps its global-route guides, because a detailed route
of the touched nets alone stopped on ``DRT-1231`` in four runs (see below).
The stage is therefore a second detailed route, 46.5 of its 65 minutes in
R12's release reading, at 39.4 GB. It is the last scripted stage, and the
final stage reads its database. A metal-only change after tape-out needs an
incremental route of the touched nets alone, which this stage does not do.

The second detailed route can lengthen a net after the repair stage has
judged its slew, and R16's sign-off read two pins over the 320 ps limit at
SS (324.0 and 320.2 ps, one write-data net of burst buffer 4). The final
stage therefore extracts the routed layout once more and, at SS, swaps the
driver of every pin within 5% of the limit to the SLVT cell of the same
footprint (``replace_cell``), so no wire moves. ``final.rpt`` names the
swapped drivers. On R16's layout it swapped two, and the sign-off reading
was 303.9 ps at worst.

- Nets named after an instance are renamed first (the clock-tree stage
  names each buffer's output net after the buffer), and the routed layout,
  with the same nets renamed, is extracted in a session of its own
  (``flow/scripts/eco_extract.tcl``) and read at SS and FF. Extraction drops
  the router's patches from the database it reads, and an ECO that
  extracted in its own session stopped in the router on a broken net. A SPEF reader
  takes such a net's internal nodes for pins of the instance and drops its
  parasitics, so the route stage's SPEF, which R7's ECO read, had no clock
  wires in it: a clock pin that sign-off reads at 65.7 ps of slew read
  13 ps, and R7's ECO and route-stage slack tables were taken on clock
  arrivals without wire delay. The final stage renames nets in the same
  way (``flow/scripts/net_names.tcl``).
- Fill is removed, and the edits run inside an incremental global route.
- The constraints are read again after the SPEF. The port budgets count
  from the register nearest the clock's mean arrival, chosen when the
  constraints are read; chosen on placement estimates (R7, R8a), hold repair
  read ``plan_tdata[35]`` at 10 ps or more where sign-off read -1.0 ps.
- Hold cells on failing setup paths that feed a macro give their loads back,
  and macro inputs under 15 ps of hold (5 ps until R12) get a delay cell of their own, with
  the procedures of the global-route stage.
- Constant nets are split into groups of at most twelve loads with a tie
  cell each, since ``repair_design`` never buffers a constant net.
- A clock sink over 58 ps of slew at SS (the limit is 60 ps at TT, about
  0.93 of the slew at SS) gets a buffer of its own (``BUFx12f``), a sibling
  of its old leaf: on the net that feeds the leaf, placed beside the leaf.
  Sinks of one leaf share it. R7's one clock-pin miss was a flop 48 um from
  the leaf that drove it and sixteen other sinks, and its slew came from
  that wire: a ``BUFx24`` in place of the leaf's ``BUFx16f`` took 0.3 ps
  off it. In R8a the new buffer hung on the net that feeds the old leaf and
  stood beside the sink; without the far wire the sink arrived 16.2 ps
  before every other core sink at SS and the skew went from 73.4 to
  89.6 ps. In R10 it hung on the leaf's own net two fifths of the way from
  the sink, and its 46 um branch pushed six other sinks of that leaf over
  60 ps at TT. Beside the leaf, the leaf's net loses its far wire, the net
  above gains one input pin and a stub, and the far sink keeps its wire
  (R11: SS skew 77.6 ps, 4 clock pins over 58 ps at SS, the clock-pin
  slew at TT met). The session reports the sink's clock arrival before and
  after, the latter estimated without the wire's resistance.
- Each net that an edit made or changed is given, before each repair, a
  wire capacitance by ``set_load`` for the wire that routing will add: the
  larger of its pins' bounding-box half-perimeter and
  0.75 * sqrt(pins * box area), times the platform's 0.173 fF/um. Such a
  net has no parasitics until the last extraction (``EST-0027``), and in
  R8a a ``BUFx8`` that slew repair added for 71 SE pins, judged without its
  wire, reached 323 ps once routed. Placement estimates set beside the SPEF
  stop the repair (``EST-0104``). Clock nets whose pins change (a far
  sink's old leaf and its new buffer) get the same load, so that the clock
  arrivals at their sinks keep a wire's load. OpenSTA gives a net's
  ``set_load`` precedence over its SPEF, so the routed result is extracted
  and reported in a session of its own (``flow/scripts/eco_report.tcl``).
- ``repair_design`` with 30% of slew margin and without delay cells as
  buffers (R7's and R8a's ``wire10026``, added by slew repair in front of a
  70 um wire, is an ``HB1xp67`` in the layout, 324 ps at its far end), setup
  repair (5 ps of margin), hold repair (15 ps, 10 ps until R12, ``scan_en`` released),
  ``repair_design`` once more, since hold cells load their drivers' nets,
  and setup repair again without buffer removal.
- Hold repair can leave a few endpoints in each round (``RSZ-0064``): each
  endpoint still under 12 ps of hold slack (2 ps until R12) whose setup slack exceeds 40 ps
  gets an ``HB1xp67`` in front of it by ``insert_buffer``.
- Detailed placement moves only new and resized cells: every cell that stood
  before the edits is locked meanwhile.
- Every net whose pins or whose cells' places changed is routed again in
  the incremental global route. The nets are compared by their pins and
  the places of their cells before and after the edits.
- Every net then loses its wires and keeps its global-route guides, and
  the detailed router routes the whole block again, as in the route stage.
  On a routed block the router can stop with ``DRT-1231``, a pin without
  access point on a net that no edit touched, when a later pass rips up
  that net's old wire near a violation (R5: a scan input beside a moved
  cell; R7: a scan-enable pin beside 1,200 new tie cells; R8b: a scan
  input, in the third pass after 38 minutes of detailed routing; R9a: a
  scan input, in the third pass after 48 minutes, although R9a had taken
  the wires off 8,044 nets, the edited ones and every signal net with a pin
  within 1 um of an edited cell, and those routed). R9a's second route in
  the same session, with the stopped net's wires taken off too, ended with
  669 markers that its last 36 passes left as they were, many on nets that
  no edit touched (lane clocks against VSS at the west edge), so a stopped
  route is not tried again in its session. A route that leaves a marker
  fails the stage.
- Fill goes back, the database is written, and ``eco_report.tcl`` extracts
  and reports it as in the route stage.

Weaknesses of the stage as it stands:

- A net's ``set_load`` stands for its wire's capacitance only, not its
  resistance, so the far end of a long edited net is judged a little early.
- Each ECO route is a whole detailed route of the block, about an hour at
  eight threads on R9b's machine and 1 hour 50 minutes on R10's, since
  every net is routed again.
- The far sink's clock arrival after the edit is estimated without its
  wire's resistance (R11: 451.0 ps against 514.4 ps before for
  ``writer/buffer[6].partial``), so the estimate does not show where the
  sink lands in the tree; only the clock report on the final SPEF does.
- Four sinks of ``core_clk_leaf_579`` stay over the stage's 58 ps at SS in
  R11 (under the 60 ps limit at TT, read by the sign-off run); the stage
  gives a buffer only to sinks over 58 ps before its edits.

Metal-only change (release 1.2)
-------------------------------

Release 1.2 made register-map revision 1 on release 1.1's final database
without a new base layer. The scripts stay in ``eco/rev1`` and run at
commit 1cd15b5, whose ``Makefile`` includes ``eco/rev1/eco.mk``; the head's
RTL carries revision 1 itself, and its build and CI no longer include them.
At 1cd15b5, ``make rev1-eco`` runs ``eco/rev1/patch.tcl`` on
``build/flow/final.odb`` (release 1.1's final database) and writes
``build/rev1/flow/final.odb``; the stages of GDS and views then run on that
database with ``FLOW_BUILD=build/rev1/flow``.

The change needs two read strobes and a mask on the 32 error-count bits:

- The clear strobe is ``plan_reading`` with ``plan_report_address`` at 0x06,
  decoded from the registers' ``QN`` outputs in NAND2, NOR2 and inverters
  beside them. The strobe for an ``ID`` read (address 0x00) shares the
  decode, and an AO22 sets ``plan_value[8]``'s ``D`` when it is high.
- Each count bit's next-state logic reads the count through the mask. Where
  a gate reads ``QN``, it now reads ``QN | clear`` (an AO22 with its pins
  paired, or an inverter after the masked count). Where it reads the count
  through an inverter, it reads ``count & ~clear`` (a NOR2 or an AOI21 on
  ``QN`` and the clear). The read path to the writer and the scan chain keep
  the flop's own output, so a read returns the count before its clear.
- The clear drives a BUFx4f of each cluster that holds three or more of its
  loads.

The script sorts each load of a count bit's ``QN`` by its fan-out (count
registers' ``D`` pins, other endpoints, or both, which only an inverter or
buffer may do), takes for each gate the nearest free spare among the forms
that give its function, and lifts ``dont_touch`` only while it rewires a
spare, its tie or the tie net. A tie net whose loads have all been taken is
removed and its tie output left open.

The route is incremental. ``global_route -start_incremental`` is called
before the edits, so that the global router follows them and gives each new
or changed net its guides at ``-end_incremental``. Every net whose pins
changed loses its wires (``odb::dbWire_destroy``) and only those nets are
routed again by ``detailed_route``; the rest keep their wires. Before the
detailed route every changed net must have guides, and after it every one
must have wires (``eco/rev1/routed_check.tcl``); either miss stops the
stage. A DRT-1231 stop names a pin without an access point, on a net that
the change may not have touched, as the sign-off command's notes on closing
report for ASAP7. That net is appended to ``eco_rev1_drt1231.txt`` in the
build folder, the stage exits with status 3, and the make recipe runs it
again in a new session with that net's wires taken off too, at most four
times. The nets that the recorded runs named are listed in
``eco/rev1/drt1231_nets.txt`` and lose their wires from the start: one so
far, ``lanes[2].receiver/_0065_``, the scan input of
``lanes[2].receiver/previous_last[3]``. After the route the stage copies
release 1.1's scan chain report beside the patched database, since the
change leaves the chains as they were, for the scan shift check.

The detailed router loads and sweeps the whole block, however few nets have
lost their wires: 38.9 GB at its peak, about 5 minutes of pin access and
guide setup, and 14 to 15 minutes for each of its first two passes, which
visit every tile. The stage therefore cannot run beside another large job on
this machine. Its runs on release 1.1's final database, eight threads:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Try
     - Route
     - Outcome
   * - 1
     - the edits before ``-start_incremental``
     - stopped 42 minutes in, after the second pass (385, then 39 markers),
       on DRT-1231 at ``lanes[2].receiver/previous_last[3]/SI``, whose
       wording the retry did not then match
   * - 2
     - the same, with that net's wires taken off
     - 0 markers after six passes (385, 39, 26, 5, 5, 0); detailed route
       37.2 minutes, stage 42.7 minutes. But the 73 nets that the edits
       created had no guides and got no wires: the router reported nothing,
       and the sign-off run's ``routing``, ``lvs`` and ``parasitics``
       groups failed on 73 open nets (``eco/rev1/routed_check.tcl`` fails on
       that database in the same way)
   * - 3
     - ``-start_incremental`` before the edits; guide and wire checks
     - 152 nets rerouted (151 whose pins changed and the DRT-1231 net), 0
       markers after six passes (522, 24, 24, 1, 1, 0); detailed route
       33.5 minutes (2,010 s), stage 38.6 minutes, against the whole-block
       route stage's 65 minutes

Two faults of the change itself stand open after R14 (``runs/closure.rst``,
R14). The clear net is driven by one spare INVx1 across nine spares in
clusters 20 to 42, and its slew reads 480.8 ps at SS against 320: a free
fix (ff64d1f) has the inverter drive only its own cluster's clear buffer,
which drives the trunk: R15's route read 171.1 ps there. And the four tie
cells whose loads were all taken were left without a connection, which
``frozen`` counts as four cells removed although they stand in the layout;
ff64d1f keeps each on its old net, without wires. R15's sign-off has not
run. The stage's report prints setup and hold by clock group, not slew, so
only the sign-off run showed the first.

``signoff/greigite_bdm_rev1.toml`` holds the limits, the same modes, macros,
scan ports and crossings (``signoff/greigite_bdm_common.toml``), the
synthesized netlist of revision 1's RTL as ``files.synth``, and a
``[frozen]`` table whose start is release 1.1's final database and which
keeps the base layers, the pins, their order, the outline and the clock
tree. At 1cd15b5, ``make signoff`` (``rev1-signoff``) runs it beside the
own checks of the patched database.

GDS
---

``flow/scripts/stream_gds.py`` reads ``final.def`` into KLayout through the
platform's ``asap7.lyt``, which maps drawn shapes to datatype 0, pins to
datatype 251 and labels to datatype 2, the numbers that the rule deck and
sign-off read. The technology and cell LEF files are given with whole paths,
because the ``.lyt`` resolves relative LEF paths from the DEF's folder and a
DEF streamed elsewhere would lose its vias. Cells stay instances of the
kit's cell GDS. The fakeram and fakeregfile macros have no layout and remain
empty cells (``GDS_ALLOW_EMPTY = fake.*``), so they are black boxes for the
decks. Any other empty or orphan cell fails the stage.

Hand-off views
--------------

Each corner has its own OpenROAD session, because with several corners
loaded every timing model takes the slow corner's clock-to-output. The first
session of a corner extracts the routed layout with the platform's
``rcx_patterns.rules`` and writes its SPEF. The kit has one set of rules, so
the SPEF files of the three corners are equal.

The timing model of each mode and corner is written from the mode's SDC with
``set_driving_cell`` ignored. A driving cell on the clock port would be
counted into every arc of the model (about 25 ps), and the chip's timing
would then read hold inside the tile better than it is.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - File under ``build/flow/views``
     - Content
   * - ``greigite_bdm.v``
     - netlist without tap and fill cells
   * - ``greigite_bdm.lef``
     - abstract, occupied layers bloated
   * - ``greigite_bdm_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics
   * - ``greigite_bdm_func_SS.lib`` and the other five
     - timing model per mode and corner (SS, TT, FF)
   * - ``greigite_bdm_func.sdc``, ``greigite_bdm_shift.sdc``
     - each mode's constraints as read, with the port budgets resolved
       against this layout's clock arrival

Sign-off
--------

``make signoff`` builds every stage that is missing or
older than its inputs, up to the GDS and the views, and then runs two things
whatever the outcome of the first:

- ``signoff run signoff/greigite_bdm.toml`` with every group, into
  ``build/signoff/full``. Only its ``SIGNOFF PASS`` signs the tile off.
  ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``.
- The project's own checks (``flow/signoff.mk``), each with its log in
  ``build/signoff/own``. They measure what the sign-off command does not.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Own check
     - Content
   * - ``scan-shift-final``
     - the shift simulation of every chain on the routed netlist, hold
       buffers and clock tree included; ``scan-shift-final-bad`` must fail
       on the same netlist with chain 5 cut
   * - ``scan-enable``
     - ``scan_en`` to every scan flop and clock gate within the 10 ns
       shift cycle, on ``final.spef`` at SS and FF: no negative slack and
       every ``SE`` pin timed; ``scan-enable-bad`` must fail on a 9 ns
       input budget
   * - ``reset-x``
     - the four-state reset simulation and its failing case
   * - ``clock-report``, ``gray-report``
     - core and lane insertion and skew, and the eight Gray pointer buses,
       at SS and FF on the extracted ``final.spef``, with their failing
       cases
   * - ``layout-figures``
     - ``scripts/layout_figures.py`` on ``final.def``: SLVT share of the
       cells (at most 25%), utilization (cells, taps and macros over the
       core, 51% to 55%) and the die's aspect ratio (1.35:1 to 1.45:1);
       ``layout-figures-bad`` must fail on a tall die with three SLVT cells
       in four and an unplaced cell
   * - ``floorplan-check``
     - macro rows, pin edges, scan ports, routing layers and the forecast
       of the routed utilization (53% plus or minus five points) on the
       globally placed design
   * - ``floorplan-check-frozen``
     - the same items on ``final.def`` with the stitched chains, and the
       routed utilization (cells, taps and macros over the core, fill left
       out) within one point of 53%; ``floorplan-check-bad`` must fail on
       the bad cases of both phases

A miss of either part stands in ``signoff/pending`` with its figure, under
the check's key for the sign-off command and under a key without a colon for
an own check.
