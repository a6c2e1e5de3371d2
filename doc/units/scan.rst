Scan chains
===========

The tile has 16 scan chains built from the ``SDFH`` flops that the floorplan
stage swaps in. Twelve chains shift on ``core_clk`` and chain 12 + N on
``laneN_clk``. The chains are stitched by location in our own stage,
``flow/scripts/scan_stitch.tcl``, which reads the placed database
``3_place.odb`` and writes ``3_scan.odb`` and the chain list
``3_scan_chains.rpt`` (chain, position, flop). Nothing but ``SI`` pins and the
``scan_out`` drivers is changed, so functional mode (``scan_en`` = 0) is
untouched.

Shift protocol
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - Clock
     - Use in shift
   * - ``scan_en``
     - all
     - held at 1; it also opens every clock gate through its ``SE`` pin
   * - ``scan_in[0:11]``, ``scan_out[0:11]``
     - ``core_clk``
     - chains 0 to 11
   * - ``scan_in[12+N]``, ``scan_out[12+N]``
     - ``laneN_clk``
     - chain 12 + N

All five clocks run at 10 ns. A bit on ``scan_in[k]`` at rising edge n is
taken by the first flop of chain k and shows on ``scan_out[k]`` after edge
n + L − 1, where L is the chain's length. ``SDFHx1`` has only an inverted
output, so every flop passes its ``SI`` on through ``QN`` and the bit arrives
inverted when L is odd. Leaving shift needs a reset of every domain, since the
flops then hold scan data.

Chain lengths in run R6 (10,154 scan flops) are below. Wire is the
Manhattan distance from flop to flop before routing, and the longest hop
includes the hops from ``scan_in`` and to ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chains
     - Clock
     - Flops each
     - Wire each (um)
     - Longest hop (um)
   * - 0 to 9
     - ``core_clk``
     - 762
     - 1,904 to 4,452
     - 17 to 83
   * - 10, 11
     - ``core_clk``
     - 761
     - 2,686 and 3,006
     - 88
   * - 12 to 15
     - ``laneN_clk``
     - 253
     - 415 to 438
     - 16 to 22

The stage runs in a few seconds. The total wire between flops is 33.1 mm;
R5's serpentine gave 24.7 mm with hops of up to 325 um to the ports.

Stitching
---------

Clock domain
   Each flop's ``CLK`` net is traced back through buffers, inverters and
   clock gates to a clock port, which names its domain. A flop whose clock
   reaches no port, or a port with no chain, stops the stage. Flops behind a
   clock gate belong to the gate's clock.

Reset synchronizers
   The ``reset_sync`` flops are ``DFFASRHQN`` and are never swapped, so they
   stay off the chains. No scan flop has an asynchronous reset.

Order
   Core flops are grouped as the clock-tree stage groups register clock pins
   into leaves: per clock net (the core clock, or one clock gate's output),
   by recursive halving of the pins' positions, at most 20 a group. The
   groups are sorted from south to north by their centre, the sorted flops
   are cut into twelve runs whose lengths differ by one at most, and each
   run is ordered west to east by group centre, and by position inside a
   group. Neighbours in a chain therefore share a leaf buffer except where
   the chain passes from one group to the next, so shift paths see almost
   no clock skew. In R5 the serpentine over bands of rows mixed gated and
   free flops, and 7,120 of the 8,444 hold cells drove ``SI``
   paths. The leaf order costs wire: 33.1 mm between flops in R6 against
   24.7 mm in R5. Each lane domain is one chain, ordered along a serpentine
   over bands of 16 rows (4.32 um).

Chain end
   A chain must not end on a synchronizer's first stage, because
   ``scan_out`` would then be a second load on it and the crossing check
   fails. A first stage is a flop whose ``D`` is driven, through buffers and
   inverters, by a flop of another domain, or any ``*_sync/stage1`` flop.
   Where the serpentine ends on one, the nearest ordinary flop before it is
   moved to the end. The current RTL has 68 first stages, and chains 13 and
   15 are reordered so.

Ports
   Each ``scan_in`` moves to the free point of the die edge nearest the
   first flop of its chain, and each ``scan_out`` to the one nearest the last
   flop. A point is free if it lies a micron or more from every other pin,
   outside the span of a macro that stands against that edge, and 5 um or
   more from a corner. Core chains therefore start on the west edge and end
   on the east edge, and lane chains start and end on the west edge beside
   their lane. ``scan_in[k]`` drives the first ``SI`` through a BUFx4f placed
   4 um inside the edge. The RTL ties ``scan_out`` low and placement buffers
   each output port, so that port buffer's input moves from the tie net to
   the last flop's ``QN``, and the buffer moves next to the new pin. A tie
   cell left without loads is removed. The port buffers are kept from later
   sizing and removal.

Scan paths never cross domains, since a chain holds the flops of one clock
only and the stage checks the clock of every flop that it connects. The
shift mode therefore needs no ``[[crossing]]`` entry of its own.

Shift simulation
----------------

``tests/scan/run.sh`` writes the netlist of a stitched database, builds it in
Verilator with cell models that Yosys derives from the kit's Liberty (LVT,
RVT and SLVT at SS), the clock-gate and SRAM models from ``sim/macros``, and
empty modules for taps and fill, and runs ``tests/scan/scan_shift_tb.v``.

- ``scan_en`` is 1 and every reset is held asserted. ``core_clk`` and the
  lane clocks run at 10 ns, the lane clocks offset by 1.3 ns steps.
- Flops start from random values (``--x-initial unique``).
- Each chain gets a walking one in its first L + 8 bits and a PRBS-15 with a
  seed of its own after that, 3L + 24 bits in all, driven on the falling
  edge.
- From the L-th falling edge on, every bit at ``scan_out[k]`` is compared
  with the bit sent L edges before, inverted for odd L. L comes from
  ``3_scan_chains.rpt``, and the flop count of the netlist must equal the
  number of listed flops.
- The run passes on ``SCAN SHIFT PASS`` with no wrong bit on any chain.

``tests/scan/run.sh --bad`` applies ``tests/cases/scan/cut_si.tcl`` to a copy
of the database first. It moves the ``SI`` of the middle flop of chain 5 back
to its own ``D`` net, as before stitching. The run must fail, and chain 5
must be among the failing chains; on the current RTL it reports 382 wrong
bits, starting with the walking one.

Each run takes about 2.5 minutes on three threads, nearly all of it the
Verilator build; the simulated 24 us take under a second.

Timing
------

The ``SI`` hold arcs of ``SDFH`` have no condition, so the flow's timing in
``func`` with ``scan_en`` released already sees every shift path and repairs
their hold. The shift SDC holds the flops' ``SE`` pins at 1, not the
``scan_en`` port: OpenSTA passes no clock edge through a clock gate whose
``SE`` is held at 1, and with the port held, 5,176 flops behind the gates
were untimed in shift in R5 (``check_setup`` listed 10,124 unconstrained
endpoints). With the hold on the flops' pins, every ``SI`` has a setup and
hold check in shift, and ``scan_en`` itself is timed into the clock gates'
``SE`` pins.

Neither sign-off mode times ``scan_en`` into the scan flops' ``SE`` pins,
so the fill, ECO and final stages time it with the flops' hold lifted, from
the port with the shift mode's 2 ns input budget to every scan flop and
clock gate, against the 10 ns shift clock. Each stage's report ends the
table with a verdict, and the own check ``make scan-enable`` gives the same
verdict on the final database with its SPEF at SS and FF. It fails on
negative setup slack, on an ``SE`` pin without a timed path from the port,
and on no path at all. Its failing case, ``make scan-enable-bad``, gives
the port a 9 ns budget and must fail on the slack.

Open points
-----------

- Core chains are about three times as long as lane chains, and set the
  shift time of a pattern (762 cycles).
