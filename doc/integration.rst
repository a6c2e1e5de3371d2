Integration notes
=================

Greigite-BDM is hardened flat as one block, ``greigite_bdm``, in ASAP7 with 19
SRAM macros inside. The hub chip carries two of them, one per ADC link. This
note gives what the chip needs to place, supply, clock and time the block.
Figures are from run R17, release 1.3 (commit 64934c5), and its release reading unless a line says otherwise. Releases 1.0, 1.1 and 1.2 were commits 9827cd6 (run R12), df6c0ab (R13) and 1cd15b5 (R15).

Views
-----

``make views`` builds every view from the final database into
``build/flow/views``. The LEF and the Liberty models are also committed under
``views/`` and the sign-off run compares them with the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``greigite_bdm.lef``
     - abstract: outline, pins, obstructions on M1 to M7, supply pins on M8
   * - ``greigite_bdm.v``
     - final netlist without taps and fillers
   * - ``greigite_bdm_SS.spef`` and ``_TT``, ``_FF``
     - extracted parasitics (one set of extraction rules, so the three differ
       only in name)
   * - ``greigite_bdm_func_SS.sdc`` and the other five
     - standalone SDC of each mode and corner, port budgets written as numbers
       against the clock ports
   * - ``greigite_bdm_func_SS.lib`` and the other five
     - Liberty timing model of each mode and corner, one corner a session
   * - ``final.gds`` (``make gds``)
     - layout; the SRAM and register-file macros are empty cells

The timing models serve these uses:

- ``greigite_bdm_func_*.lib`` for mission-mode timing of the chip.
- ``greigite_bdm_shift_*.lib`` for scan shift at 100 MHz on every clock.

Each model is written from its standalone SDC with ``set_driving_cell``
turned off, because the tool would otherwise count the port's driving cell
into every arc (about 25 ps on the clock port). The models are written without
the SDC's 5% derates. The chip applies its own derates to the arcs. Without
derates a model equals the flat timing of the same layout within 2 ps on the
ports that ``make port-timing`` compares (``runs/port_timing.txt``). With the
block's derates the flat setup, hold and clock-to-output are up to 27.9 ps
larger than the model's.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 294.8 x 211.2 um (62,262 um2), origin at the south-west corner
   * - Core
     - inset 1.08 um on every side
   * - Signal layers
     - M1 to M7; M8 holds only the supply straps, M9 is free
   * - Keep-outs
     - none asked of the chip; inside, every macro has a 1 um halo and a hard
       placement blockage

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Edge
     - Ports
     - Layer
   * - west
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_valid``, ``laneN_ctrl``,
       ``laneN_data``, lane 0 northmost
     - M4
   * - north
     - ``plan_*``, ``rpt_*``, ``core_clk``, ``core_rst_n``
     - M5
   * - east
     - ``soft_*``
     - M4
   * - every edge
     - ``scan_in[k]`` and ``scan_out[k]`` at the points nearest the ends of
       chain k, ``scan_en``
     - M4 or M5

The lane pin positions are in the PHY lane view, in a table that
``scripts/lane_pins.py`` writes from the final database.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its supply pins are the M8
straps (1.6 um wide at a 21.6 um pitch), which the chip's grid feeds from
above. Under them the grid has M7 straps (0.544 um at 10.8 um), M5 and M6
straps at 5.4 um, and M1 and M2 rails. The macros' M4 supply bars take vias
from the M5 straps that cross them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Static IR drop, worst rail
     - 1.53% on ``VDD`` and on ``VSS``
     - 2% of the supply
   * - Power, sustained workload at 800 MHz, TT
     - 96.1 mW
     - reported

The drop is computed by the sign-off command with its sources on the M8
straps. The SRAM macros' power is the estimate that the specification gives
for each kind, since their views are abstract.

Clocks
------

The block has five clocks, all entering as ports: ``core_clk`` at 800 MHz and
``lane0_clk`` to ``lane3_clk`` at 100 MHz, each lane's recovered clock. Every
pair is asynchronous. The crossings are two-flop synchronizers, and every
multi-bit crossing is a Gray-coded pointer whose bus is held to 1.0 ns from
launch and 300 ps of spread (``runs/gray_report.txt``).

The chip balances its neighbours to the insertion delays below, measured on
the extracted final layout from the clock port to each register's and macro's
clock pin (``make clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS
     - FF
     - Target
   * - ``core_clk``
     - 346.3 to 402.1 ps, skew 55.8 ps
     - 235.0 to 283.4 ps, skew 48.4 ps
     - 280 to 350 ps, skew 80 ps
   * - ``lane0_clk`` to ``lane3_clk``
     - 107.7 to 132.8 ps, skew 21.1 ps at most
     - 63.5 to 79.6 ps, skew 14.8 ps at most
     - 250 ps at most, skew 80 ps

Port budgets count from the mean clock arrival at the registers, so a
neighbour that launches or captures at the block's mean insertion sees exactly
the budgets in the table of the next section.

Resets
------

Each of the five reset ports is active low, asserts asynchronously and is
released through a two-flop synchronizer on its own clock. Each acts on its
own domain alone.

- ``core_rst_n`` clears the core: queues, burst buffers' state, estimator,
  equalizer, reports and soft packets in flight, tap-store flags and the
  configuration registers. While it is low, ``plan_tready``, ``rpt_tvalid``
  and ``soft_tvalid`` are low. The tile leaves reset with the link down.
- ``laneN_rst_n`` clears lane N's receiver. The core takes the link down and
  restarts it once the lane acknowledges again.

Every path from a reset port is bounded to 1.0 ns. The release order of the
resets is free.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Settings
   * - ``func``
     - ``scan_en`` = 0, ``core_clk`` at 1.25 ns, lane clocks at 10 ns
   * - ``shift``
     - ``scan_en`` = 1, every clock at 10 ns (100 MHz)

There are 16 scan chains, each in one clock domain and never ending on a
synchronizer's first stage. The flops are ASAP7 ``SDFH`` cells, which have only
an inverted output, so a chain's bits alternate in polarity along it.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Chains
     - Clock
     - Flops
     - Ports
   * - 0 to 11
     - ``core_clk``
     - 775 (0 to 10), 774 (11)
     - ``scan_in[0:11]``, ``scan_out[0:11]``
   * - 12 + N, N = 0 to 3
     - ``laneN_clk``
     - 253
     - ``scan_in[12+N]``, ``scan_out[12+N]``

``scan_en`` drives every scan flop's and clock gate's SE pin through its own
buffer tree. In the shift mode it reaches the last of its 10,447 pins
4,748.4 ps after the clock edge, with its 2.0 ns input budget, inside the
10 ns shift cycle. The block has no test controller: the chip drives
``scan_en`` and keeps every clock at the shift rate while it is high.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 32 16 22 30

   * - Ports
     - Clock
     - Budget outside the block
     - Modes
   * - ``laneN_data``, ``laneN_ctrl``, ``laneN_valid``
     - ``laneN_clk``
     - input 0.0 to 4.0 ns
     - func, shift
   * - ``plan_*``, ``rpt_*``
     - ``core_clk``
     - 0.0 to 0.5 ns
     - func, shift
   * - ``soft_*``
     - ``core_clk``
     - 0.0 to 0.6 ns
     - func, shift
   * - ``scan_*``
     - per chain
     - 0.0 to 2.0 ns (shift), 0.0 to 0.5 ns (func)
     - func, shift

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF in
the block's own timing. Each port has its own buffer inside the block.

Two tiles
---------

The two tiles are copies of one block with no signal between them. Each takes
its own four lanes, clocks, resets, plan, report and soft-bit streams and its
own scan ports. The lane pins are on the west edge, so each tile's PHY lanes
come in from that side. Each tile's ``core_clk`` is balanced to the insertion
delay above on its own, since nothing crosses between the tiles.

Spare cells
-----------

The base layers carry 51 clusters of spare gates on a 27 um grid
(1,224 cells, 130.1 um2; the spare cells section of
``doc/units/backend.rst``), so that a functional fix after tape-out can be
made in metal and vias alone. They change nothing at the pins or in the
views: their inputs are tied, their outputs are open, and their flip-flops
are clocked by ``core_clk`` with ``D`` tied, so they are core clock sinks
without a data path. The spare flops are not on the scan chains.

Changes from release 1.2
------------------------

Release 1.3 is a new layout of new RTL on the same outline, and it replaces
release 1.2 in the chip. Its register map is revision 1, as in release 1.2:
``ID`` reads 0x6B0D_01nn, and a read of ``LANE_ERRORS`` clears the counts
that it returns (Registers section of the interface specification). What the
chip sees differently:

- Bursts. The eight burst buffers are one pool shared by the four carriers,
  so every burst inside the traffic contract is demodulated, and a start is
  dropped as an overrun only when all eight buffers are held.
- Link restart. After a link down the tile sends no restart request when
  every lane is already receiving the /K/ words of a PHY restart by the end
  of arming, and the link aligns on that restart. A controller that
  restarts the PHY once for every request it reads gets the link up, with
  any latency (link event 1 in the interface specification).
- Lane resets and clocks. ``arm`` rises again only after every lane has
  sampled it low. The PHY lane view asks that ``laneN_clk`` run while
  ``laneN_rst_n`` is high, and that after a lane clock has stopped the lane
  reset stay asserted for four rising edges of the running clock before it
  is released.
- Soft bits. The equalizer measures the carrier phase in the first preamble
  pass and sets its NCO in one step, so a burst at any starting phase is
  demodulated. The soft bits of a burst differ from release 1.2's.
- Views. The LEF keeps the outline, layers, obstructions and every pin's
  name and shape, and 26 scan pins (``scan_in`` and ``scan_out`` of the
  chains whose ends moved) sit at new points on their edges. The six
  Liberty models keep every pin and arc of release 1.2's and add one, a
  setup arc of each ``laneN_rst_n`` against ``core_clk``: the lane's reset
  now clears the level that the core synchronizes to see the lane out of
  reset. Every value is new, from the new layout.

Hold margin for flat timing
---------------------------

The worst hold slack inside the block is 13.0 ps at FF
(``lanes[0].receiver/frame_ctrl[0]``), 20.6 ps at TT and 35.7 ps at SS, in
both modes (release 1.3's reading on R17). The sign-off command's notes on
closing report that, in ASAP7, hold inside a block read 4 to 6 ps worse in
the chip's flat timing than in the block alone, and advise leaving that
margin in the block. The flow repairs hold to 15 ps on its own extraction
of the routed layout, and the sign-off reading keeps at least 10 ps at every
corner, so the block leaves at least 10 ps, against the 4 to 6 ps of that
report, for the chip's flat timing. It has not been measured here, since
there is no top. Release 1.0 (R12) left 5.6 ps.

Open items
----------

The sign-off command passes release 1.3 (``SIGNOFF PASS`` in the release
reading and in ``make signoff``; the README gives the runs). Two own checks
miss, listed in ``signoff/pending``, so the design is not signed off as a
whole:

- The ``core_clk`` insertion window of 280 to 350 ps holds at neither SS nor
  FF: at SS the latest sink arrives at 402.1 ps, and at FF the tree lies at
  235.0 to 283.4 ps. The skew is met at both corners (55.8 ps at SS,
  48.4 ps at FF). The chip must balance to the figures in the clock table,
  not to the window.
- The routed utilization is 54.02% against 53% +/- 1 on the fixed outline.
  Nothing changes for the chip: the outline and the keep-outs are as
  given above.
