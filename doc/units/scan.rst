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

Chain lengths on the placed database of the current RTL (9,703 scan flops)
are below. Wire is the Manhattan distance from flop to flop, before routing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chains
     - Clock
     - Flops each
     - Wire each (um)
     - Longest hop (um)
   * - 0 to 10
     - ``core_clk``
     - 724
     - 1,410 to 3,140
     - 147 to 329
   * - 11
     - ``core_clk``
     - 723
     - 2,390
     - 221
   * - 12 to 15
     - ``laneN_clk``
     - 254
     - 428 to 459
     - 130 to 257

The stage runs in about 4 s. The total wire between flops is 24.1 mm, against
102 mm with the same chains in the order of the flops' names.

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
   The flops of a domain are sorted along a serpentine over bands of 16 rows
   (4.32 um), east along one band and west along the next. Bands of 4, 8, 12,
   16, 24 and 32 rows gave 36.7, 24.6, 22.1, 22.1, 24.0 and 26.7 mm of wire
   on an earlier globally placed database, so 16 rows was kept. The core order is cut into
   twelve runs whose lengths differ by one at most. Each lane domain is one
   chain.

Chain end
   A chain must not end on a synchronizer's first stage, because
   ``scan_out`` would then be a second load on it and the crossing check
   fails. A first stage is a flop whose ``D`` is driven, through buffers and
   inverters, by a flop of another domain, or any ``*_sync/stage1`` flop.
   Where the serpentine ends on one, the nearest ordinary flop before it is
   moved to the end. The current RTL has 68 first stages, and chains 13 and
   15 are reordered so.

Ports
   ``scan_in[k]`` drives the first ``SI`` directly. The RTL ties ``scan_out``
   low, and placement buffers each output port, so the port buffer's input
   is moved from the tie net to the last flop's ``QN``. A tie cell left
   without loads is removed. The shared tie net of the current netlist also
   feeds macro pins and stays.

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
``func`` (``scan_en`` held at 0) already sees every shift path and repairs
their hold. In ``shift``, OpenSTA passes no clock edge through a clock gate
whose ``SE`` is held at 1, so the flops behind the gates are untimed there,
while sign-off times them. Chains mix gated and free flops of ``core_clk``,
so the skew between those branches appears directly on ``QN`` to ``SI``
paths.

Open points
-----------

- The scan ports sit together on the south edge, west of the burst buffer
  row, so the hops from ``scan_in`` to the first flop and from the last flop
  to the ``scan_out`` buffer reach 330 um. They are left to the electrical
  repair of later stages.
- Core chains are about three times as long as lane chains, and set the
  shift time of a pattern (724 cycles).
