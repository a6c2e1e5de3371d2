Greigite-BDM plan
=================

Greigite-BDM is one tile of a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples at 100 Msample/s each, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency from its preamble, equalizes the burst and tracks its carrier, and sends max-log soft bits to the LDPC decoder. Each carrier runs at 50 Msym/s with two samples per symbol. The tile is hardened flat in ASAP7 as one level, ``greigite_bdm``, at an 800 MHz core clock, with 19 SRAM macros and about 95,000 standard-cell instances.

This note is the specification. What is seen at the ports and in the registers is in the interface note, and each unit's own section follows at the end.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Unit
     - Module
     - Clock
     - Work
   * - Lane receivers
     - ``lane_receiver`` x4
     - ``laneN_clk``
     - Code-group synchronization, octet alignment from the first ILAS /R/, ILAS tracking, /F/ and /A/ replacement, alignment monitoring and error counts. Writes its elastic buffer from the first ILAS /A/ on.
   * - Elastic buffers
     - ``elastic_buffer`` x4
     - both
     - One two-clock 32x46 register file each, with Gray write and read pointers through two-flop synchronizers and the arm and acknowledge handshake.
   * - Deskew and transport
     - ``deskew_transport``
     - ``core_clk``
     - The link state machine. Releases all four lanes on the frame with the first /A/, discards the rest of the ILAS, rebuilds four complex samples per frame and stamps the sample time.
   * - Burst writer
     - ``burst_writer``
     - ``core_clk``
     - Parses the plan stream, keeps the registers, queues four descriptors per carrier, matches start times, fills eight burst buffers shared by the four carriers, schedules the estimator and equalizer, and builds the reports.
   * - Frequency estimator
     - ``freq_estimator``
     - ``core_clk``
     - Strips the preamble, forms 48 autocorrelation lags, windows and zero-pads them to 128, runs a radix-2 FFT and refines the peak by interpolation.
   * - Equalizer and carrier loop
     - ``equalizer``
     - ``core_clk``
     - T/2 feedforward section of ``FFE_TAPS`` complex taps, derotation, three decision-feedback taps, QPSK and 16QAM slicer, sign-LMS adaptation, decision-directed PI carrier loop and soft bits. Keeps each terminal's taps in the tap stores.

The wrappers ``ram_32x46_2clk``, ``ram_256x128``, ``ram_128x64``, ``ram_64x256``, ``clock_gate`` (ICGx1 with its SE on ``scan_en``), ``sync_2ff`` and ``reset_sync`` hold every kit cell that the RTL names. The estimator, the equalizer and each carrier's write path have their own clock gate.

``FFE_TAPS`` sets the size of the equalizer, from 3 to 6. A tap set is ``FFE_TAPS`` + 3 complex taps of 2 x 14 bits, so six feedforward taps (252 bits) still fit one 256-bit tap-store word.

The planned size is 95,000 cells, taken from the first synthesis of the whole RTL with ``FFE_TAPS`` at its smallest value, 3 (run CI2, commit 7377991). That synthesis gave 94,588 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - equalizer
     - 43,532
   * - burst writer
     - 23,349
   * - frequency estimator
     - 21,680
   * - deskew
     - 1,610
   * - lane receivers
     - 4 x 827
   * - elastic buffers
     - 4 x 266
   * - synchronizers and top
     - 45

The equalizer's multipliers and the writer's and estimator's register files make up most of it. The earlier figure of 50,000 came before any synthesis and is withdrawn. The size ceiling is twice the planned size, 190,000 cells.

Data path
---------

A lane word is one JESD204B frame once the lane receiver has aligned it, and each frame carries one sample of every converter. The deskew therefore hands the burst writer one frame of four complex samples per lane clock cycle, which is one frame every eight core cycles on average. The writer packs two symbols (four samples of 32 bits) into each 128-bit row of the carrier's burst buffer, so a 512-symbol burst fills exactly one 256-row buffer.

The estimator starts on a burst as soon as its 32 preamble rows are written, while the rest of the burst is still filling, and reads the rows between the writer's row writes. The equalizer takes a buffer once its burst is complete and its estimate is ready, runs one symbol per cycle, and releases the buffer after it has written the terminal's taps back.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Clocks
     - Power (mW each)
   * - Elastic buffer
     - 4
     - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - lane write, core read
     - 0.5
   * - Burst buffer
     - 8
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - ``core_clk``
     - 3.0
   * - Lag store
     - 1
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - ``core_clk``
     - 1.5
   * - FFT buffers
     - 2
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - ``core_clk``
     - 1.5
   * - Tap store
     - 4
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - ``core_clk``
     - 2.0

The 19 macros cover 18,950 um2. An elastic buffer's depth of 32 covers 12 words of lane skew, three words of pointer synchronization and margin. Each macro has a simulation model of our own in ``sim/macros``, because the kit ships a stub or wrong ports for several. The kit's Liberty views of these macros are typical only, so macro timing carries a 10% derate and every macro figure is an estimate.

No reset clears an SRAM. The tap stores therefore carry 4 x 64 entry-valid flags in flops that the core reset clears, and a terminal whose flag is clear starts from the default taps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - ``core_clk``
     - north edge
     - 1.25 ns
     - everything but the lane receivers, and the read side of the elastic buffers
   * - ``lane0_clk`` to ``lane3_clk``
     - west edge
     - 10.0 ns
     - one lane receiver and the write side of its elastic buffer each

The lane clocks are asynchronous to ``core_clk`` and to each other. Every crossing is a 6-bit Gray pointer or a synchronized level, and the constraints bound it with ``set_max_delay -ignore_clock_latency`` of at most 1.0 ns and ``set_false_path -hold``. No clock groups are declared. There is no multicycle or false path inside one clock.

Resets
------

Each domain has its own active-low reset port (``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``). It is asserted asynchronously and released through a two-flop ``reset_sync`` in its own domain. Every other flop takes a synchronous reset from that synchronizer, because no ASAP7 scan flop has an asynchronous reset.

A reset of one domain alone is a supported event:

- Lane reset. The lane returns to code-group search and stops writing. The core sees the lane in reset through a synchronized copy of the lane reset synchronizer's output, stops all four read pointers, aborts the bursts that are filling, reports the link down, drops ``arm`` to all four lanes and raises it again only once all four are out of reset and acknowledge low. A lane acknowledges its own view of ``arm`` and keeps sampling it in reset while its clock runs, so ``arm`` rises again only after every lane has seen it low. A lane's write pointer and its Gray register are cleared only through this handshake, never by the lane reset, so the core never sees a pointer jump. The core also takes the link down when a buffer's occupancy reads above 32.
- Stopped lane clock. A lane clock may be stopped, as at power-up before the PHY has locked. The lane reset must then be asserted before the clock runs again and stay asserted for the number of running clock edges that the PHY lane view gives, so that the lane clears its pointers and acknowledge before the core sees it out of reset.
- Core reset. The core side is cleared. The tile leaves reset with the link down and its first report is link down, so the controller knows that the link must be restarted. ``arm`` stays low until every lane has acknowledged it low, which also covers a reset pulse shorter than a lane synchronizer.
- Link restart. The tile has no SYNC~ output, so the controller restarts the link through the PHY. The tile asks for that with a restart-request report, which it sends only when every lane is out of reset and has acknowledged ``arm`` high, because a restart that completes while a lane is still in reset would leave that lane searching for /K/ in user data with nothing left to trigger a new report. If no alignment follows within ``LINK_TIMEOUT``, the request is repeated. A PHY restart that reaches an aligned link is itself a failure, so after a failure the tile sends no request when every lane has been seen receiving that restart's /K/ words by the end of arming, and aligns on it instead. One surplus request then costs one realignment rather than a restart in flight for ever.
- Sample time. The first user-data frame after each alignment takes the value of ``TIME_BASE``, and the time advances by one per frame. A descriptor therefore means the same samples whatever happened to the link before. Descriptors that reach the head of a queue while the link is down are dropped with a report each.

No port accepts a transfer while the logic behind it is in reset. ``plan_tready``, ``rpt_tvalid`` and ``soft_tvalid`` are ANDed with the asynchronously asserted output of the core ``reset_sync``, so they are low at every edge that reset covers, and the path from ``core_rst_n`` to those ports is bounded by ``set_max_delay``. A packet that a core reset cuts short is never finished, so the report and soft-bit streams mark every packet's first beat with ``tuser``, and a receiver discards an open packet when a first beat arrives.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` all five clocks run at 10 ns and ``scan_en`` is 1. Leaving ``shift`` needs a reset of every domain, since the flops then hold scan data.

There are 16 scan chains: twelve on ``core_clk`` and one per lane clock, stitched by location after the flops are swapped for scan flops. A chain never mixes clocks and never ends on a synchronizer's first stage. The reset synchronizers stay off the chains. The scan ports are in the RTL from the start, with the outputs tied low until stitching.

Throughput
----------

Samples arrive at 100 Msample/s per carrier, one every eight core cycles, so a burst of L symbols takes 16 L cycles to fill and its 64-symbol preamble 1,024. The tile must take one burst of up to 512 symbols every 2,048 core cycles across all carriers. The traffic that the tile accepts is stated as a contract:

- at most four bursts end in any window of 8,192 core cycles, and
- one carrier's bursts end at least 2,048 cycles apart.

The contract bounds end times only, so bursts of one carrier may overlap. Up to four of them can fill at once, for example with ends at t, t + 2,048, t + 4,096 and t + 6,144, the last one 512 symbols long and started at t - 2,048. The eight burst buffers are therefore one pool that every carrier draws from, and a burst is dropped as an overrun only when all eight are held.

A burst holds its buffer from its first sample until its report has left. The buffers held at any time are those of the bursts that are filling and of the bursts that have ended but are not yet released:

- A filling burst ends within the next 8,192 cycles, so at most four are filling.
- If every burst is released within R cycles of its end, the ended ones that are still held all end within the last R cycles. With R at most 8,192 there are at most four of them.

Eight buffers then suffice for all traffic inside the contract. What remains is to bound R.

Let E be the estimator's cycles per burst and Q(L) the equalizer's cycles for a burst of L symbols. Both figures are given in the units' sections. The estimator works on one burst at a time and never leaves a burst it has taken. Whenever it is free, it takes the burst that ends first among those whose preambles are complete. The equalizer takes complete bursts in the order in which they ended, each once its estimate is back.

The estimate of a burst X that ends at t is done by t + 4E. Let s be the last time, no later than the completion of X's preamble, at which the estimator was idle or took a burst that ends after X. From s until X's estimate is done, it works only on that one burst and on bursts that end no later than X and whose preambles completed at s or later. A burst taken at s had its preamble complete by then, so it ends by s + 7,168, and X ends before it. All of these bursts then end within 8,192 cycles of s, so there are at most four of them, X included, and the estimate is done by s + 4E, at most t + 4E. If the estimator was idle at s and X ends more than 8,192 cycles later, each further window adds at most four jobs (4E cycles) while t moves on by 8,192, so the bound holds as well.

The equalizer then adds the bursts ahead of X in its queue. Let j be the first burst of the equalizer's busy run that ends with X, and S the sum of Q over the run from j to X. The run starts at most 4E after j ends, so X's equalization is done at most 4E + S - (t - t_j) after t, where t_j is j's end. The bursts of the run end no more than four in any 8,192 cycles, and four jobs take at most 4 Q(512), well under 8,192 cycles, so S - (t - t_j) stays below 4 Q(512). Adding a report and the job hand-overs gives the bound R <= 4E + 4 Q(512) + 150. A report leaves within four cycles of the one before it while ``rpt_tready`` is high, and at most 29 reports can wait ahead of a burst's report (four link events, 16 dropped descriptors, eight buffers and one reply), so the 150 cycles cover the report and the hand-overs.

The two large terms cannot both be reached, because an estimate waits 4E only when four bursts end in one window, and those are then the only bursts the equalizer run can hold. The longest release that we have found follows from the estimator's order:

- A 65-symbol burst completes its preamble and is taken by the estimator 16 cycles before its end. One frame later three 64-symbol bursts of the other carriers end, each completing its preamble at its end. Their estimates follow the long one, so the last of them is done 4E after they end. The equalizer takes them in end order and the 65-symbol burst after them, which is released 4E + Q(64) + Q(65) - 16 cycles after its end.
- Four 512-symbol bursts end together, their estimates done long before. The last one is released 4 Q(512) after its end.

With the figures of the units' sections, E is 880 cycles with every buffer read granted and 903 with the refusals of the estimator's unit test, and Q(L) is L + 84 cycles (148 for 64 symbols, 596 for 512), both counted as ``STAGE_CYCLES`` counts them. The bound is then 4 x 903 + 4 x 596 + 150 = 6,146 cycles against 8,192, a margin of 2,046 cycles. The first pattern above takes 4 x 903 + 148 + 149 - 16 + 150 = 4,043 cycles and the second 4 x 596 + 150 = 2,534.

The per-stage budgets are 1,536 cycles for the estimator and 1,024 for the equalizer on a 512-symbol burst. They split the rate of one burst every 2,048 cycles between the stages, and the bound above does not follow from them (it would give 10,390 cycles). The contract therefore rests on the stages' own figures, and a stage that grows must be checked against the bound as well as its budget. The workload run measures the most cycles either stage spends on one burst and prints it as ``FIGURE burst_cycles``, against a limit of 2,048. That limit checks the rate alone.

Loops
-----

Decision feedback closes in one cycle by look-ahead over three cycles. In cycle n-2 the equalizer forms the derotated feedforward output plus b3 d(n-3) plus b1 a for all 16 constellation points a, and the 16 products b2 a. In cycle n-1, d(n-2) selects one b2 product, which is added to each of the 16 sums. In cycle n the 16 registered sums are sliced and d(n-1) selects one decision. The loop paths are a select plus one adder, and a slice plus a select. The products of taps with constellation points are shifts and adds.

The carrier loop runs from slicer error to corrected derotation in 7 cycles: phase detector, PI filter with shift gains, NCO, sine and cosine table (two cycles), and complex derotation (two cycles). The estimator's frequency presets the NCO at burst start.

The feedforward taps adapt on the slicer error rotated back by the NCO phase of that error's symbol, because the derotation follows the feedforward section. This rotator sits outside the 7-cycle loop. The feedback taps adapt on the plain error.

At the wrap from the first training pass to the second, 64 times the NCO frequency word is subtracted from the phase accumulator, and the feedforward delay line and the feedback registers restart as at the start of the first pass. Otherwise the second pass starts 64 symbols out of phase.

The whole equalizer pipeline advances on one enable. The soft-bit FIFO stops new symbols early enough that nothing in flight is lost, so results never depend on ``soft_tready``.

Floorplan
---------

Data flows west to east along the long side of the tile.

- The lane receivers and the four elastic buffers sit on the west edge beside their lane pins, with the deskew and writer logic next to them.
- The eight burst buffers form one row along the south edge, in four pairs whose pin edges face a shared channel of at least 16 um, so that hold buffers and taps fit beside the pins.
- The estimator's three 128x64 macros sit on the north edge west of the middle, with the estimator logic below them. The four tap stores sit along the north edge in the east half as two pairs with facing pin edges, and the equalizer logic fills the middle band below them.
- ``plan_*`` and ``rpt_*`` pins sit on the north edge above the writer, west of the estimator macros. ``core_clk`` enters on the north edge between the estimator macros and the tap stores. ``soft_*`` pins sit on the east edge in the middle band. Scan pins sit at the points nearest the ends of each chain, on every edge.
- Macros are placed R0 or MY only, because their pins are horizontal M4 on one vertical edge.

The outline derivation and the measured areas are in the flow section.

Clock trees
-----------

The core tree must put every flop and macro clock pin between 280 and 350 ps of insertion with 80 ps of skew, at both corners. At FF a buffer takes 0.50 to 0.60 of its SS delay in the kit's Liberty, while wire delay is the same at both corners. A sink needs at least 280 ps at FF and at most 350 ps at SS, so with a ratio of 0.55 the cells may take at most about 156 ps at SS and the wire at least about 194 ps on every path. We therefore build the core tree with the fewest cell levels, with the cells of the best FF to SS ratio, and as the H-tree of the clock-tree section, on M6 and M7. The macros are taken off the tree builder's macro tree so they are balanced with the registers.

Each lane tree stays under 250 ps with 80 ps of skew. The Gray pointer flops and their first synchronizer stages sit within a few microns of each buffer, which keeps every pointer bus under 300 ps of spread and 1.0 ns from launch.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, M4-to-M5 connections over the macros' supply pins, and M7 and M8 straps. The tile's supply pins are the M8 straps, which the hub chip's grid feeds from above. Signals stay on M1 to M7. Static drop is held to 2% per rail with the macro powers of the memory table added, and the switching activity comes from the workload run. The hub chip's own grid drop adds to this figure, so the 2% is the tile's share.

Verification
------------

The reference model in ``model/`` is bit-exact for transport, burst capture, estimator, equalizer and soft bits. Its generator writes the testbench's vectors into ``tests/cases/bench``. The self-checking testbench drives the tile from the ports alone and compares every report and soft packet with the model. The test plan is in the testbench section.

RTL freeze
----------

The RTL was frozen at commit 270f4bb with ``FFE_TAPS`` at 3, and the first full pass to GDS (run R5) was built from it. One change has been made since, at commit f325c98, for a finding of the sign-off ``rtl`` check in R5: bit 0 of the correlator's operand registers and of the estimator's odd peak position is always loaded with 1 and has no reset, so synthesis folded it to a constant that the check could not pair with the RTL register. The constant now sits in a wire and the registers are one bit narrower, which changes no output. The freeze stands at f325c98. A change to ``rtl/``, to the generated ROMs or to ``FFE_TAPS`` needs a reason from a report, a review or a failing test, named in its commit and in the run record or the design review.

Register-map revision 1 changes the frozen RTL once more, for a change of the specification, not for timing: ``ID`` [15:8] becomes 1 and ``LANE_ERRORS`` is cleared by a read (Registers section of the interface specification). Counters that only clear at an alignment leave the chip's software to difference two reads that can wrap at the 255 saturation, so a count since the last read is what the register's users need. Release 1.2 built it as a metal-only change on release 1.1's routed database from its spare cells. Its patch and scripts stay in ``eco/rev1`` and run at commit 1cd15b5.

Release 1.3 is a new implementation whose RTL carries revision 1 and four mends, each for a failing test (design review rows R16-1 to R16-4):

- the eight burst buffers form one pool shared by the four carriers, so that every burst inside the traffic contract finds a buffer (Throughput);
- a link that sees every lane receive a PHY restart's /K/ words after a failure waits for that restart's ILAS instead of asking for another restart (link section);
- ``arm`` rises again only after every lane, in reset or not, has sampled it low in its own domain (Resets).
- the equalizer's first preamble pass measures the carrier phase from the summed preamble products and sets the NCO in one step, so a burst at any starting phase is demodulated (equalizer, Training).

The outline that the frozen RTL calls for is derived from R5's routed database in the flow section: a die of 294.8 x 211.2 um for 53% utilization at 1.40:1. The first full pass used 300 x 214 um, which gives 51.4%.

.. include:: units/link.rst

.. include:: units/burst_writer.rst

.. include:: units/freq_estimator.rst

.. include:: units/equalizer.rst

.. include:: units/testbench.rst

.. include:: units/flow.rst
