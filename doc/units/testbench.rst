Top-level testbench
===================

The testbench ``greigite_bdm_tb`` (``tb/greigite_bdm_tb.sv`` and ``tb/lane_transmitter.sv``) drives the tile only through its ports. It plays the JESD204B transmitter and PHY on the four lanes and the burst-time-plan controller on the plan and report streams, and it is the LDPC decoder's end of the soft-bit stream. Every report and every soft-bit packet is compared bit for bit with lists that the reference model writes. The bench instantiates the tile once as ``dut`` with its default parameters, uses no DPI and writes no files.

Each run is one set of vectors in ``tests/cases/bench/<run>/``, written by ``model/gen_cases.py``. The generator is committed with the vectors, and each vector file says so in its first line. A run is selected with ``+test=<run>`` and the core clock period with ``+period_ns``.

Vectors
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``samples.hex``
     - One line per frame: carrier k in bits [32k+31:32k] as {I, Q}. Link sessions follow each other.
   * - ``sessions.hex``
     - Per link session: first line in ``samples.hex``, octet delay of each lane, /K/ frames before the ILAS, length.
   * - ``ops.hex``
     - The controller's script: plan beats, waits, resets, back-pressure, stalls, error injection and checks of the lane-error sums.
   * - ``reports.hex``
     - Expected reports, grouped by ordering class, with masks, reset epoch and flags.
   * - ``packets.hex``, ``soft.hex``
     - Expected soft-bit packets (epoch, flags, beats) and their beats.
   * - ``bits.hex``
     - One line per line of ``soft.hex``: a flag that the line is present, and for each of the beat's eight LLRs whether it is checked and its transmitted bit.
   * - ``idle.hex``
     - For each wait point, how far every report group and the packet list must have come.
   * - ``meta.hex``
     - Counts, link sessions, watchdog time, group boundaries and the power-up mode.

Regenerate the vectors with ``python3 model/gen_cases.py`` from the repository root. The generator prints, for each run, the burst outcomes and the number of bit errors of the model's hard decisions against the transmitted data, in all bursts and in the bursts whose decisions the bench checks. It exits with an error when a checked burst has a bit error, or when the level sum of a burst placed at a shift bound is not within 32 above that bound.

Build and run
-------------

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module greigite_bdm_tb \
       tb/*.sv rtl/*.v sim/macros/*.v -Mdir build/tb/obj
   build/tb/obj/Vgreigite_bdm_tb +test=workload +period_ns=1.25

A run passes when its last line is ``BENCH PASS``. Every check failure prints a line starting with ``ERROR`` and the run ends with ``BENCH FAIL``. A watchdog in every run ends it with ``BENCH FAIL`` when it runs longer than the vectors allow. A wait for the expected reports and packets fails when nothing arrives on either stream for 20,000 cycles, and the script goes on. ``+trace`` prints every operation and every report as it happens.

Stimulus
--------

Lanes
~~~~~

Each lane clock runs at 10.0 ns with its own phase (0.3, 5.5, 5.7 and 8.3 ns). A run can delay one lane clock once by a phase step, which stretches one low phase, and can stop lane clocks. A stopped clock stays low and starts again on its own grid. A stop can wait for one more rising edge of each lane, so that a lane reset asserted just before it reaches the lane's flops exactly once, as when a PHY loses lock. Until the first restart the lanes carry /K/. When the bench reads a restart-request report it starts the next session on all four lanes, each at its first clock edge after a common 10 ns mark: 16 frames of /K/ (with invalid words carrying random data mixed into the first half, which must be ignored), the four ILAS multiframes, then user data from ``samples.hex``. The ILAS multiframes start with /R/ and end with /A/, the second carries /Q/ as octet 0 of its second frame, and the other octets are a ramp. In user data the last octet of a frame is replaced by /F/, or by /A/ in the last frame of a multiframe, when it equals the last octet of the previous frame. Samples between bursts are made very quiet in some runs, so that replacement happens often.

Errors are injected into a lane's user data from a set frame, and every lane keeps its own setting. A character error puts /K/ in octet 1 of the frame, and it can be repeated on a number of frames a set distance apart. An alignment error puts /A/ in octet 3 of a frame that does not end a multiframe. A loss of code-group synchronization replaces four frames in a row with all-/K/ words.

The PHY word boundary and the lane skew are one octet delay per lane, applied to the octet stream after framing. A delay of 4q + r octets puts the lane q words late with its frames r octets off the PHY word. The skew seen by the tile is the set one plus the lane clock phase difference. In the ``deskew`` run lane 2 is 48 octets late and starts 0.2 ns after lane 1, so the earliest and latest lanes arrive 12.04 words apart.

Controller
~~~~~~~~~~

Plan beats are offered a quarter period after a rising edge of ``core_clk`` and held until accepted. The bench answers every restart request that it reads with one PHY restart, unless a run tells it to let requests pass (``IGNORE_RESTARTS``). The restart follows the request after a latency that the run sets (``RESTART_DELAY``, 0 cycles by default), so several restarts can be in flight. A request beyond the run's link sessions is a surplus: the run fails and ends there, so a restart that repeats for ever fails at once rather than at the watchdog. Resets are applied at their active-low level, asynchronously to every clock. The beat that follows a core reset in the script is already offered during the reset, so it meets the first cycle after the reset ends. The beat that follows a lane reset is offered in the same instant that the reset ends. Lane resets can also be asserted together on several lanes for a time given in picoseconds, which need not be a whole number of lane cycles, or asserted and released as separate steps of the script. At power-up the lanes leave reset a few lane cycles before the core does, except in a run that starts with the lane clocks stopped and the lane resets asserted, and releases them from its script.

``rpt_tready`` and ``soft_tready`` are high, or random with a set share of high cycles. A stall holds ready low after the first beat of the next multi-beat packet, which leaves the packet open for a core reset. A hold keeps ``rpt_tready`` low for a set number of cycles while the script goes on, so reports of several sources pile up behind the port.

Checking
--------

Reports are checked in these groups. Inside a group the order is fixed, and a report must match the next entry of its group:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Order
   * - link events
     - order of occurrence
   * - register replies and errors
     - stream order
   * - demodulated bursts
     - order in which the bursts finished filling, carriers in order on a tie (also the order of soft packets)
   * - dropped descriptors, per carrier
     - queue order
   * - aborted bursts
     - carrier order within one link-down event (the model avoids two aborts of one carrier, whose start order it does not predict)

Across groups the order depends on timing that the specification does not fix, so it is not checked. A burst report or soft packet that matches a later entry of its list, and not the next one, fails the run for each entry that it skips, and checking goes on from there, so one lost burst does not shift every comparison after it. Beats are compared under a mask, which is all ones except for the fields listed under readings below. ``TIME_NOW`` is checked against a window given by the transmitter's frame count, and while the link is down against a window around the frame at which it went down. ``STAGE_CYCLES`` is checked field by field against a window (see the workload run). ``LANE_ERRORS`` is checked byte by byte, each lane's count against its own window. The first report after every core reset must be a link-down event with cause [8].

A descriptor that the model expects to find its carrier's queue full is taken into the tile's input register and waits there. The plan beat behind it, of any kind and for any carrier, must not be taken before the transmitter has reached the start time of that queue's head. The descriptor itself must be taken before the transmitter reaches that frame, when the beat ahead of it was a descriptor that went into its queue and so left the register empty. The bench sees the core's time only through the transmitter, which can be up to 40 frames ahead of it, so this check is set only where the queue stays full for more than 40 frames after the descriptor is offered.

``plan_tready`` may change only at a rising edge of ``core_clk`` or with ``core_rst_n``. Its value an eighth of a period after every rising edge must still hold at the falling edge, after the plan inputs have changed.

The script also states how far the transmitter may have run past each wait point, and a larger slip fails the run, so the model's timing windows are checked rather than assumed.

Each soft packet must open with ``soft_tuser`` and end with ``soft_tlast`` on the expected beat. Every beat, header and LLRs, must equal the model.

The hard decisions are also checked against the transmitted bits, so a run fails on a lost carrier even when the model loses it too. Every LLR of a burst with its own signal must have the sign of its transmitted bit (positive for 0), and a zero LLR counts as a wrong decision. A nested burst has no signal of its own and is not checked, and neither is the one burst that a run sets aside (see the ``config`` run). The run ends with the number of decisions checked and the number found wrong. A ``bits.hex`` line missing for any expected beat fails the run.

A core reset starts a new epoch. Reports and packets of the old epoch that had not arrived are dropped from the lists, and it is an error when one of them was due well before the reset. The open report or packet is discarded, and the next beat on each stream must open a packet.

An assertion, and an explicit check that does not depend on assertions being compiled in, fail the run when a transfer on the plan, report or soft-bit stream would complete at a rising edge of ``core_clk`` while ``core_rst_n`` is low. Both are active in every run.

Some runs also check that no lane error is lost or counted twice. The ``LANE_ERRORS`` replies that the script marks as counted are added up per lane, and at a check point, after a wait for every reply, the sums must equal the numbers of errors that the transmitter sent between the first and the last of those reads.

Reference model
---------------

``model/channel.py`` makes each carrier's samples. A burst is the 64-symbol preamble of ``model/preamble.py`` followed by random QPSK or 16QAM data, at two samples per symbol, through a short T/2 response with one precursor sample, rotated by its own frequency offset and starting phase. QPSK symbols and the outer 16QAM level are 6,144 per axis, which the equalizer's slicer takes as its outer level. Complex white noise is added over the whole session and the result is rounded to 16 bits. Every run has its own seed.

``model/tile.py`` works out the tile's answers at burst level from the specification and the unit models ``estimate`` and ``equalize``. Times inside a session are frame counts from ``TIME_BASE``. Because the bench causes an event at a transmitter frame f and the core sees it later, the model places it in a window of f - 40 to f + 2 frames and refuses a scenario whose outcome depends on where in that window it falls. The same holds for the link going down.

The eight burst buffers are one pool, and a start takes any free buffer. A buffer is busy from the start of its burst until its release, which the model bounds from both sides in end-time order. The lower bound is one equalizer symbol per cycle. The upper bound allows two estimate times of 224 frames for each burst, because one later burst's estimate may already be running, and two equalizer cycles per symbol plus 256. A start finds an overrun when the lower bounds leave all eight buffers busy, and a buffer when the upper bounds leave one free. Between the two the plan's worst case over the traffic contract decides for traffic inside the contract, and the model refuses any other scenario. An aborted burst frees its buffer at the link-down in the model. The tile holds a buffer whose estimate is running until the estimate ends, at most about 880 cycles later. In the bench the link comes up again at the earliest about 1,270 cycles after it went down (an immediate restart), so every session starts with all eight buffers free. ``model/gen_cases.py`` prints every breach of the contract by a run's demodulated bursts.

The model follows the tap store per carrier and terminal, cleared by a core reset, and applies ``EQ_STEP`` and default-tap writes to the bursts whose equalization starts after them.

For ``LANE_ERRORS`` we take a lane error as counted at the sample time of its frame. A read issued at transmitter frame f takes its value at a time between f - 42 and f + 4, and the upper end moves on by one frame for every eight cycles of beats and waits since the last wait on the transmitter. Reads are handled in stream order, so no read can be earlier than the one before it. A lane's count is then at least the number of errors after the previous read's window and before this read's window, and at most the number from the start of the previous window to the end of this one, both saturated at 255. The counts start again at every alignment and core reset. At a check point the model expects exactly the errors between the window of the read before the counted reads and the window of the last counted read. It refuses a scenario with an error inside either of those windows, and one in which a counted read could saturate. A script that runs on past these windows fails at its next wait, because each wait checks how far the transmitter has slipped.

Runs
----

The ``lane_errors`` run, the per-lane error injection and the ``LANE_ERRORS`` windows and sums belong to register-map revision 1.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it covers
     - Review rows
   * - ``workload``
     - Four carriers with two back-to-back 512-symbol bursts each, ending together, then carrier 0 with four back-to-back 128-symbol bursts, then three carriers starting together 2,048 cycles before five burst ends 2,048 cycles apart (carrier 3 with 128, 128 and 384 symbols, carrier 1 with 384, carrier 2 with 512). Then the traffic of three cases that the contract admits and that need more than two buffers of one carrier: three 64-symbol bursts end together, carrier 2 ends a 64-symbol burst 2,048 cycles later and a 512-symbol burst 8,208 cycles later; carrier 1 alone has a 64-symbol burst, a 512-symbol burst that starts as it ends, and a 64-symbol burst nested in the long burst's data from its 128th frame; three 128-symbol bursts end together and carrier 2 then has a 512-symbol burst with a 64-symbol burst nested in it. QPSK and 16QAM. All 19,584 hard decisions must equal the transmitted bits, including those of the last 512-symbol burst (16QAM, +1.38 MHz). No burst may be dropped. Prints ``FIGURE burst_cycles`` from ``STAGE_CYCLES`` and the buffer hold, the longest time from the transmission of a burst's last sample to the end of its soft packet. The equalizer field must lie between 576 and 2,048 cycles (one symbol per cycle over two preamble passes and 448 data symbols at least) and the estimator field between 32 (one read per preamble row) and 2,048. Also the power workload.
     - DR-5, DR-13
   * - ``deskew``
     - Session with lane 0 two octets off and lane 3 five octets late, then after a lane reset a session with lane 2 twelve words late as well. Bursts on every carrier, QPSK and 16QAM. Quiet gaps make /F/ and /A/ frequent, and ``LANE_ERRORS`` must stay zero. At the end a report backlog: ``rpt_tready`` held low for 600 cycles over a register read, four late descriptors (one per carrier) and a second read.
     - DR-1
   * - ``frequency``
     - Offsets of +22.5, -22.5 and -22.0 MHz (0.45 and 0.44 of the symbol rate), 1 MHz and 5 MHz at several starting phases, both signs, with both training passes. 16QAM at 1 MHz and 5 MHz checked bit for bit. The last two bursts are QPSK at 1.195 and 0.601 times nominal, and their level sums lie just above the shift bounds of 5,632 and 2,816, so a level sum short by a few tens changes their soft bits. ``STAGE_CYCLES`` after the 256-symbol bursts, equalizer field between 320 and 2,048.
     - DR-2, DR-4
   * - ``core_resets``
     - Core reset in mid-traffic (one burst complete, one filling, one waiting), a 2-cycle reset pulse, a core reset inside a report packet and inside a soft packet. A read and a descriptor in the first cycle after each reset, the link-down report first, the link restart, bursts after ``TIME_BASE``, and the same terminals starting again from the default taps. ``STAGE_CYCLES`` reads zero in the first cycle after the mid-traffic reset.
     - DR-6, DR-7, DR-8
   * - ``lane_resets``
     - Each lane reset alone in mid-traffic, with one burst complete, one filling (aborted) and one waiting (dropped with a link-down report). A descriptor and a ``TIME_NOW`` read in the first core cycle after each lane reset, the restart, and a burst of the aborted carrier after ``TIME_BASE``.
     - DR-8, DR-10
   * - ``link_recovery``
     - ``LINK_TIMEOUT`` written with ones in [31:16], which must not lengthen the restart period. Lane 1 held in reset for three restart periods (no restart request until it leaves reset), and ``TIME_NOW`` read when it leaves, about 1,200 frames after the link went down. The PHY kept quiet through one restart request, so the tile repeats it with cause [13] after ``LINK_TIMEOUT``, and ``LINK_STATUS`` read while it waits (state 2). A misplaced /A/ that takes the link down with cause [12]. Four /K/ frames on lane 0 (loss of code-group synchronization, cause [10]) while carrier 0's second burst fills buffer 1 and its estimate runs. The abort report leaves before the estimate returns, so the buffer must be freed when the estimate ends. After the restart come back-to-back bursts on carrier 0, then a 128-symbol burst on every carrier with a 64-symbol window into its data from its 64th frame. These eight bursts fill at once and need all eight buffers, so a buffer that was never freed turns one of them into an overrun.
     - DR-6
   * - ``config``
     - Random ready on both output streams throughout. Reads and writes of every register (``STAGE_CYCLES`` zero before any burst, ``LINK_TIMEOUT`` written with ones in [31:16]), writes to read-only registers, an unlisted address read and written, a reserved kind, ``plan_tlast`` low, descriptor lengths 0, 63, 513 and 1023. A character error counted in ``LANE_ERRORS``. ``EQ_STEP`` and default taps written while bursts fill. A terminal's first burst from the default taps and its second from the written-back taps. A burst across the 2^32 time wrap and one queued before the wrap for just after it. A late descriptor for a full queue, which waits in the input register while a late descriptor for carrier 1 behind it is held, and later a burst for the full queue that must still start, with a register read held behind it. An overrun: two bursts of every carrier fill at once, the second a 64-symbol window into the first one's data, and a ninth start finds all eight buffers busy. A 64-symbol burst with a header-only packet. A burst whose feedforward tap 0 starts at -8,192 in its quadrature part with an LMS step shift of 3, so the tap update saturates at the negative limit. Such a tap and step leave the burst (128 QPSK symbols) with 65 wrong decisions of its 128, and it is the one burst of the bench whose decisions are not checked against the transmitted bits. Its LLRs must still equal the model. A report backlog as in ``deskew``.
     - DR-7, DR-9
   * - ``lane_errors``
     - Register-map revision 1. ``ID`` must read 0x6B0D_0103. Character errors on three lanes are read exactly, after reads of ``TIME_NOW``, ``ID`` and ``LINK_STATUS`` and a write to ``LANE_ERRORS`` that must not clear them. A second read shows only the errors since the first. Lane 0 then gets 255 errors, lane 3 gets 256 and lane 2 gets 300, so the next read must show 255 on all three, and the read after it zero. Nine errors left unread when a lane reset takes the link down must be gone after the next alignment. In the new session every lane has an error on every frame for 300 to 360 frames, while 193 ``LANE_ERRORS`` reads and 36 ``LINK_STATUS`` reads go on in twelve groups, 1 to 15 cycles apart inside a group. The spacings put reads at every phase of the eight-cycle frame period, so some reads take their value in a cycle in which an error is counted. The ports cannot show which reads those are. What they do show is the sum of every read, which must equal the errors sent since the alignment on each lane, so an error lost or counted twice in such a cycle fails the run.
     - none
   * - ``restart_latency``
     - The controller restarts the PHY 1,500 cycles after it reads each restart request. Lane 0 is held in reset for 20 ns, and lane 1 for 15 ns while the link waits for the first restart, so two requests are out. The first restart aligns the link and the second one's /K/ words take it down with cause [10]. The tile must then wait for that restart's own ILAS without a new request, come up, and stay up through three more bursts over about 8,000 cycles. A further request fails the run at once as a surplus.
     - none
   * - ``lane_pulses``
     - All four lane resets asserted together for 1, 7.3, 60 and 200 ns, as at a PHY relock, in mid-traffic with one burst complete and two filling (aborted). At the first and last reset the higher carrier's burst started first, so its buffer comes before the other's, and the abort reports must still come in carrier order. The resets fall at frames 16 apart in the session, so a write pointer that a lane failed to clear would lie in either half of its buffer, and three lane clocks step to new phases after each of the first three resets. Each reset must give one link-down report, one restart request and the link up after the restart, with no second link-down.
     - none
   * - ``lane_clocks``
     - Power-up with the lane clocks stopped and the lanes in reset. The clocks start 3,000 cycles after the core leaves reset, and the lanes leave reset 100 cycles later. No link-down report may come before the first link up other than the core reset's. Then two PHY relocks in mid-traffic: every lane reset asserts, each lane clock makes one more rising edge, so the lane acknowledges low without having seen ``arm`` low, and stops for 3,000 cycles. The lanes leave reset 100 cycles after the clocks start. The relocks fall at frames 32 apart, so at least one of them leaves a lane's stale write pointer in the upper half of its buffer. Each must give one link-down report, one request and the link up after the restart.
     - none

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading below.

- A descriptor that is waiting at the head of its queue when the link goes down is dropped with a link-down report, and so is every descriptor behind it.
- A burst leaves its queue when it starts, so the next descriptor can wait for a start at the end of the filling burst. A queue is full with four waiting descriptors, and a descriptor for it then waits in the input register with ``plan_tready`` low until the queue's head starts or is dropped.
- The specification gives no cycle count for handling a descriptor whose queue has room. The bench requires only that a descriptor for a full queue behind it is taken before that queue has room, which leaves the beat ahead at least 40 frames.
- A burst nested in another burst of its carrier is a second descriptor over the samples of the longer burst, with no signal of its own, since a carrier carries one signal at a time.
- The first user-data frame after the ILAS is never replaced by /F/, because its previous frame ends with /A/.
- Bits of a report beat that no field covers are zero. ``lanes in fault`` is not checked in reports, and ``lanes not acknowledging`` is checked only in a link-down report caused by the reset of one lane (exactly that lane) and in restart requests (zero).
- A lane reset gives a link-down report with cause [9] alone, an alignment error one with cause [12] alone, and a loss of code-group synchronization one with cause [10] alone.
- The specification does not say whether the four all-/K/ words that lose synchronization are counted as received or after frame alignment. The bench sends them on a lane whose PHY word boundary is the frame boundary, where both counts agree.
- No lane is in fault while the link is up, since a fault takes the link down. ``LINK_STATUS`` is checked for [0], [7:4] (all ones), [11:8] (all ones), [19:16] (zero) and [26:24] (4) while the link is up, for [0], [7:4] and [26:24] (2) while the tile waits for an ILAS after a restart request, and for [0] alone at other times while the link is down.
- Bits [31:16] of ``LINK_TIMEOUT`` and [31:28] of a default tap are not checked on a read.
- A frame with /K/ in one octet of user data is one character error. The bench never puts more than one error in a frame.
- ``STAGE_CYCLES`` is zero until a burst has been taken since the last core reset. The bench checks the zero only while no descriptor has been taken with the link up, and otherwise only where a run says so.
- After a core reset the filling and waiting bursts are cleared without any report.
- A write to ``EQ_STEP`` or a default tap that is accepted before a burst's last sample arrives applies to that burst.

Mutant survivors
----------------

The mutation check of the sign-off command sets aside the mutant at ``rtl/burst_writer.v:598``, where the next value of ``estimate_running`` is stuck at 1 outside reset, and draws another in its place. No run of the bench can catch it, because it is equivalent to the design, and ``make mutant-proof`` proves this. The bench catches every other mutant of the present draw.

The proof compares the burst writer with a copy that carries the same edit. ``tests/equiv/mutate.py`` writes the copy, and the miter ``writer_equiv`` gives both writers the same inputs. The estimator is replaced by its handshake (``estimator_handshake``), in which the end of a job may come in any cycle while a job is out, and the read requests, rows and result are free inputs. A separate check (``estimator_check``) proves that the ready, done and buffer signals of ``freq_estimator`` match this model in every cycle, so the model covers every behaviour of the real estimator. The mutant's buffer RAMs are removed and it reads the data of the original's RAMs, which holds only as long as both drive the same RAM pins. The equalizer side is left free.

Yosys builds both checks into one AIG each, with the behavioural model of the kit's clock gate and ``clk2fflogic`` for the gated clocks. Every register starts at zero, as in the sign-off proof, and the reset is a free input, so it can come in any cycle. ABC runs ``scorr`` (signal correspondence by induction) and then ``dprove``. The check passes only when ABC reports the output unsatisfiable. A counterexample, a time-out or an undecided result fails it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Holds because
   * - Outputs equal
     - The claim. Every output of the writer counts in every cycle, valid or not.
   * - RAM pins equal
     - This makes the shared RAM data sound.
   * - Flag follows the job
     - In the original, ``estimate_running`` is set exactly while the estimator is busy or its ``est_done_valid`` is high.
   * - Done only when idle
     - ``est_done_valid`` and the estimator's busy flag are never high together.
   * - Counts agree
     - While the original's flag is set, the mutant's flag is also set and both ``estimate_cycles`` are equal.

The last three assertions strengthen the induction.

The target also runs the proof on the killed sign-off mutant in ``plan_tready`` (``~plan_valid | plan_take`` inverted), and it fails unless ABC finds a counterexample there. With the flag stuck at 0 the writers differ only after a whole burst preamble has been written, which is too deep for the time-out. That run fails without a counterexample and is not part of the target.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Copy
     - Result
     - Time
   * - ``stuck1`` (the survivor)
     - proved
     - 2 min 20 s for both checks
   * - ``plan_ready`` (killed)
     - counterexample in frame 1
     - 2 min 41 s
   * - ``stuck0`` (flag stuck at 0)
     - undecided, stopped by the time-out, so a failure
     - 3 min 11 s

The other survivors of the first mutation run are caught by the ``config`` run (feedforward tap 0 saturating at -8,192), the ``deskew`` and ``config`` report backlogs (report queue read pointer), the ``link_recovery`` abort of a buffer while its estimate runs, followed by a load on all eight buffers (buffer release after a late estimate), and the ``STAGE_CYCLES`` windows of the ``frequency`` and ``workload`` runs (equalizer cycle count).

Results
-------

The results of each landing's function run, with their times, are kept in ``runs/function.rst``.

The expected LLRs come from the unit models, so the vectors must be generated again whenever ``model/estimator.py`` or ``model/equalizer.py`` changes.
