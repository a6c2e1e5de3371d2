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
