Burst writer
============

The burst writer sits between the deskew and the two processing stages. It takes the plan stream, keeps a queue of four descriptors for each carrier, matches each queue head against the sample time of the frames, and packs the samples of a burst into one of eight burst buffers, which the four carriers share. It hands complete preambles to the frequency estimator and complete bursts to the equalizer, serves their read ports, keeps the configuration registers and sends every report. It is ``burst_writer`` with the sub-modules ``bw_queue`` (one per carrier), ``bw_order``, ``bw_report``, ``bw_registers`` and ``bw_select``.

Frames and the start of a burst
-------------------------------

A frame from the deskew is registered on arrival and written in the next cycle, the write stage. Each carrier keeps its last four samples in a 128-bit shift register, newest at the top, on a clock of its own. The carrier's clock gate is open for a frame while the carrier fills a burst or has a descriptor waiting. In the write stage that register is the row ``{s(i), s(i-1), s(i-2), s(i-3)}``, which is exactly the buffer row layout when the sample index ``i`` of the burst is 3 modulo 4, so a buffer writes a row on every fourth frame of its burst. A burst of odd length ends with a row of two samples. That row is written at the last sample with the two samples in bits [63:0], and bits [127:64] hold a copy of them.

The writer keeps ``time_next``, the time that the next frame will carry. After a frame it is that frame's time plus one, and while the link is down it follows ``TIME_BASE``, which the deskew gives to the first frame after alignment. ``TIME_NOW`` is the time of the last frame written.

In every cycle each queue head is compared with ``time_next`` and the result registered: the sign of ``start - time_next`` and whether the two are equal. The result is trusted in the next cycle only if neither the head nor ``time_next`` changed in between. With a trusted result:

- a negative difference drops the head with a late report, in any cycle;
- a zero difference starts the burst in the write stage of the next frame, whose time it is, so that frame's sample is sample 0;
- if no free buffer is left for the head at that frame, it is dropped with an overrun report.

While ``link_up`` is low, every head is dropped with a link-down report, one per carrier and cycle. A descriptor at the head of an empty queue is settled two cycles after it leaves the plan input register (three when a frame falls in between), and a head that follows a start or a drop one cycle after it. Since the compare of a head is known again one cycle after each frame, frames must be at least two cycles apart, or a burst that is due on the second frame is reported late. The deskew spaces its reads by at least two cycles, so it keeps to this.

The eight buffers are one pool. A start takes the lowest-numbered free buffer, and carriers that start on the same frame take the free buffers in carrier order, so carrier c takes free buffer number k, counting from 0 at the lowest, when k lower carriers are due on that frame. Up to eight bursts of one carrier may fill at once, and a head is dropped as an overrun only when every buffer is held. The decision uses only the registered busy flags and the queue heads' flags. The free buffers below each buffer and the due carriers below each carrier are counted as thermometer codes, so no chain runs through the eight buffers. When ``link_up`` falls, every filling burst is aborted in that cycle.

Burst buffers
-------------

Each buffer has the descriptor of its burst, its carrier, its sample count and a few state bits. At a start the buffer records its carrier (one-hot) and copies that carrier's queue head through a four-way select. Its rows are written from the sample history of its own carrier through a second four-way select, 128 bits wide. A carrier's clock gate is open while any buffer of that carrier fills or its queue holds a descriptor. The recorded carrier also gives ``eq_job_carrier`` and the carrier field of the buffer's report.

.. list-table:: Buffer life
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - start
     - busy, filling, sample count 1
   * - row 31 written (sample 127)
     - the preamble is complete, the buffer can be offered to the estimator
   * - last sample written
     - complete, the buffer can be offered to the equalizer once its estimate is back
   * - link down while filling
     - aborted, its abort report arises; an estimate that is running on it is discarded when it comes back
   * - ``eq_done_valid``
     - its demodulated report arises
   * - last beat of its report loaded into the port or skid register
     - freed, or freed when the running estimate comes back

A buffer is not freed before its report has left the writer's report logic. A stalled report port therefore keeps buffers busy, and once all eight are held, later bursts overrun.

Each RAM is written from the write stage. A row write takes the RAM's port, and an estimator read of the same RAM in that cycle is not granted. Equalizer reads are always served, since the equalizer only reads complete bursts. Read data of both ports is the RAM output selected by the one-hot buffer of the request and registered, so it is valid exactly two cycles after the request.

Jobs
----

Estimator jobs go by the end time of the burst (start plus two samples a symbol), earliest first and in carrier order on a tie, among the bursts whose preambles are complete. A tie compares the recorded carriers, and the buffer number only separates two bursts of one carrier that end on the same frame, which the traffic contract excludes. The writer keeps the order as a matrix "burst a ends before burst b", one bit for each pair of buffers. A newly started burst computes its end time and compares it with the seven others, one per cycle, through a four-stage pipeline, long before its preamble is complete. The offer ``est_job_valid``, ``est_job_buffer`` is refreshed in every cycle, so it can switch to a burst that ends earlier until the estimator takes it. The estimator must take the buffer that is on offer in the cycle of the handshake. Valid is low in the cycle after a handshake.

Equalizer jobs go in the order in which the bursts finished filling, in carrier order for bursts that finish at the same frame. A second matrix of the same form, "burst a finished before burst b", is written from the recorded carriers when bursts complete. The oldest complete burst is registered as the head, and the job fields are selected from that register. ``eq_job_valid`` is high once the head's estimate is back, and low for two cycles after a handshake. The head waits for its own estimate, so soft packets keep the finishing order.

``STAGE_CYCLES`` counts from the cycle of a job handshake to the cycle of its done pulse, so a done pulse ``n`` cycles after the handshake counts ``n``. Each field keeps its largest value since reset and saturates at 65,535. The count assumes that each stage works on one job at a time.

Plan stream and registers
-------------------------

Every plan input goes straight into the plan input register, which holds one beat and its valid bit. Each input passes only the load multiplexer on its way to the flop, and ``plan_tready`` depends on registers only (and the reset), so the port has no path from an input to ``plan_tready``. The port budget of 500 ps in and 500 ps out at 800 MHz leaves no time for logic between the pins.

A beat is decoded in the register and handled in the cycle in which it leaves it. Descriptors go to their queue, writes change the register at that clock edge, and a read captures the register value in the next cycle, when every earlier write is in and no later beat can have been handled. A beat stays in the register:

- while it is a descriptor and its carrier's queue holds four entries;
- while a reply or error report of an earlier beat waits to be read out;
- while the report logic has no room for a source that can wait (below);
- while any queue head is not yet settled, so that a late descriptor's report arises before the report of any later beat.

``plan_tready`` is high when the register is empty or its beat leaves in the same cycle, so back-to-back beats are taken one per cycle while none waits. It is low in reset and in the first cycle after it, so that the link-down report of a core reset, which the deskew holds through reset, arises first. A descriptor for a full queue therefore completes its handshake and waits in the register, and the stream stops at the beat after it.

A queue entry stays held after a drop until its report has been read out, so a stalled report port can also keep a queue full. A beat is handled in the cycle after its handshake at the earliest, so a configuration write is in its register two cycles after the handshake.

The ``EQ_STEP`` reserved bits [11:8] read as zero. ``LINK_TIMEOUT`` keeps 16 bits. Reads of ``LINK_STATUS`` and ``LANE_ERRORS`` return the deskew's values. The register-map revision that ``ID`` [15:8] reports is a constant in ``bw_registers``.

From register-map revision 1 on, a ``LANE_ERRORS`` read clears the deskew's error counts. The writer's output ``lane_errors_clear`` is high in the cycle in which the read captures the register value, and it is decoded from ``plan_reading`` and the reply address without a flop of its own. Reads of other registers, writes and error reports leave it low.

Reports
-------

Every report waits at its source until it is read out: the link event in a queue of four, a dropped descriptor in its queue entry, an aborted or demodulated burst in its buffer, and a reply or error in the plan report register. The report logic records, for every cycle in which reports arose, one entry with a bit for each source (link, drop 0 to 3, buffer 0 to 7, plan). Entries are served oldest first. Within an entry the order is link, drops by carrier, aborted buffers, demodulated buffers, plan, which is the same-cycle order of the specification. Aborted buffers go by carrier and, for one carrier, in the order in which their bursts started, which is the carrier's queue order. A flop for each pair of buffers holds that order. It is written when either buffer is allocated, so the pick reads registers only. The beats go out through the port register and a skid register, so ``rpt_tready`` only steers those two, and ``rpt_tvalid`` is also gated by the reset. While ``rpt_tready`` stays high, one cycle passes between the last beat of a report and the first of the next.

The entry ring has 16 places. Link events and buffers cannot wait: at most four link events (the queue) and eight buffer reports can be outstanding, so they need at most twelve entries. Drops and plan reports can wait, and they add an entry only while at most three are in use. An entry holding one of them is therefore added at a count of at most four, and at most twelve follow it, so 16 places never overflow. Drops and plan beats that find no room stay where they are. A start time that passes while its overrun cannot be reported is still reported as an overrun.

A link event is lost only if a fifth one arises while four are waiting. The queue covers a link-down, restart request, link-up sequence and one repeated request, so the controller must read reports at least once in each ``LINK_TIMEOUT`` period while the link is being restarted.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - From (cycle 0)
     - To
     - Cycle
   * - ``frame_valid``
     - row write of that frame, start of a burst on it
     - 1
   * - granted ``est_rd_req``, or ``eq_rd_en``
     - read data
     - 2
   * - plan beat taken into an empty input register
     - beat handled, unless it waits
     - 1
   * - configuration write taken
     - register holds the new value
     - 2
   * - descriptor taken, for an empty queue
     - late drop arises
     - 3 or 4
   * - last preamble row written
     - ``est_job_valid``
     - 2
   * - ``est_job_valid`` and ``est_job_ready``
     - ``est_job_valid`` low
     - 1
   * - ``eq_done_valid``
     - first beat of its report on the port
     - 3
   * - ``link_event``
     - first beat of its report on the port
     - 4

The plan latencies hold when no beat waits, and the report latencies when the report logic is idle and ``rpt_tready`` is high.

Verification
------------

The unit testbench is ``tests/unit/burst_writer/tb_burst_writer.sv``, run by ``tests/unit/burst_writer/run.sh`` (Verilator), which runs every case in ``tests/cases/burst_writer/`` and exits non-zero on a failure. The testbench plays the deskew (a frame every 8 cycles, or 5 to 11 with jitter, carrier ``c``'s sample at time ``t`` being ``{c, t[29:0]}``, and the link events), drives the plan stream with random gaps and the report port with a random or held ``rpt_tready``. Its estimator stand-in reads the 32 preamble rows of every job with random gaps and retries, and its equalizer stand-in reads every row of every job. Both check every sample against the time and carrier of the burst. Since any buffer can hold any carrier, the estimator stand-in takes the carrier from the first sample, and the equalizer stand-in takes it from ``eq_job_carrier``, which must match the carrier that the estimator read from that buffer. Both stand-ins can be slowed to about the real stages' times (``est_delay``, ``eq_delay``). Reports are checked in order, and the estimator and equalizer jobs against an expected order. It also checks that no handshake completes at an edge in reset, that a report beat holds until it is taken, and that an estimator read is refused only in a cycle where that RAM is written. It counts the beats that the port has taken, so a case can check how many wait outside the writer, and it can send a run of beats without gaps and check that they are taken on consecutive cycles. Every cycle with ``lane_errors_clear`` high is paired in order with one ``LANE_ERRORS`` reply, whose value must be the ``lane_errors`` input of that cycle. A case can make ``lane_errors`` change in every cycle, and the pairing then also fixes the cycle of the clear.

.. list-table:: Cases
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Covers
   * - ``registers``
     - reset values, writes, read-only registers, the ``cfg_*`` outputs, every error report, 16 back-to-back writes taken on consecutive cycles
   * - ``bursts``
     - four carriers, lengths 64, 65, 101, 128 and 512, estimator order by end time with a held estimator, ties in carrier order where buffer order differs, back-to-back and overlapping bursts of one carrier, four carriers starting on one frame around busy buffers, frame jitter
   * - ``contract``
     - four patterns inside the traffic contract that need more than two buffers for one carrier, with the stand-ins at about 900 cycles an estimate: a 64-symbol burst ending where a 512-symbol burst of its carrier starts, with a 64-symbol burst inside that one, four bursts of one carrier filling at once, three 64-symbol bursts ending together and then two more of one of their carriers, and three 128-symbol bursts ending together and then a 512-symbol burst of one of their carriers with a 64-symbol burst inside it
   * - ``wrap``
     - start times after, across and before the 2^32 wrap
   * - ``late_full``
     - a late descriptor for a full queue waiting in the input register and holding the stream, a run of late heads ahead of a start, a late drop ahead of a register reply
   * - ``overrun``
     - all eight buffers busy at the start time, for a carrier that holds one buffer and for one that holds three, two carriers due on one frame with one buffer left, then four bursts of one carrier at once
   * - ``link_down``
     - aborts while filling with the estimator on one of the buffers, link-down drops, restart on a new time base reusing every buffer, aborts by carrier and by start within a carrier when a newer burst holds a lower buffer
   * - ``backpressure``
     - reports of every kind during a stalled port, the stream held for room with a read waiting in the input register, eight buffers held by their reports and a ninth burst overrun whose report waits for room, random stalls
   * - ``stage_cycles``
     - ``STAGE_CYCLES`` against the testbench's own count, saturation
   * - ``reset``
     - a core reset in mid-traffic and a read in the first cycle after it
   * - ``lane_errors_clear``
     - revision 1: the clear strobe in the capture cycle of every ``LANE_ERRORS`` read, alone or back to back, with the report port stalled, among link events and after a reset, and never for reads of neighbouring addresses, a write to 0x06 or error beats
