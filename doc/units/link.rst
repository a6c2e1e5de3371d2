Lane path
=========

The lane path turns the four JESD204B lanes into one frame of four complex samples every 10 ns on ``core_clk``. Each lane has a ``lane_receiver`` on its own recovered clock and an ``elastic_buffer`` that straddles the lane and core domains. One ``deskew_transport`` in the core domain runs the link state machine, reads the four buffers together and hands frames, sample times and link events to the burst writer.

The link settings (L = 4, F = 4, K = 32, no scrambling), the lane map and the character rules are those of the interface note. The reference model is ``model/link.py``.

Lane receiver
-------------

The receiver registers the PHY word at the port, decodes /K/ and /R/ octets, and then runs a four-state machine on every valid word. Words with ``laneN_valid`` low carry no octets and are skipped.

.. list-table:: Receiver states
   :header-rows: 1

   * - State
     - Entered when
     - Work
   * - search
     - lane reset, or four invalid words in a row
     - counts consecutive all-/K/ words
   * - sync
     - four consecutive valid all-/K/ words, from any state
     - waits for the first word holding /R/ and takes its octet position as the frame phase
   * - ILAS
     - the word holding the first /R/
     - counts 128 frames, marks frame 31 (the first /A/)
   * - data
     - the end of the fourth ILAS multiframe
     - restores /F/ and /A/, checks characters

From the /R/ on, every frame is taken from the previous PHY word and the current one through a 4:1 octet rotate, so octet 0 sits in bits [7:0] and /A/ and /F/ in octet 3. The frame count from the /R/ gives the multiframe position, and it runs on through user data without any further reference to the received /A/ characters.

In user data the receiver checks every frame:

- /A/ or /F/ in octet 3 is replaced by octet 3 of the previous frame as restored. This works whether or not the transmitter also sends /F/ in consecutive frames.
- An /A/ or /F/ in octets 0 to 2, or an /A/ in octet 3 of a frame that does not end a multiframe, is an alignment error.
- Any other control character is a character error, and so is each invalid word just ahead of the frame.

``in_sync`` is high from code-group sync until sync is lost. ``fault`` is set when the lane drops out of its frame stream, which is four invalid words in a row in any synchronized state, or four /K/ words in a row during ILAS or user data. It is cleared by the next /R/. A receiver fault during alignment or user data takes the link down with cause [10].

The receiver writes its buffer from the first ILAS /A/ frame onward, only while ``arm`` is high in the lane domain. A write run is started only by that frame, so a lane that is armed in the middle of a stream waits for the next ILAS. The write run ends when ``arm`` falls or the lane leaves ILAS or user data.

.. list-table:: Buffer word
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - frame, octet 0 in [7:0], /F/ and /A/ restored
   * - [32]
     - first ILAS /A/ frame (end of ILAS multiframe 0)
   * - [33]
     - alignment error in this frame
   * - [36:34]
     - character errors in this frame (0 to 7)
   * - [45:37]
     - zero

Elastic buffer
--------------

Each buffer is one ``ram_32x46_2clk`` written on the lane clock and read on ``core_clk``. Both pointers are 6-bit binary counters with a 6-bit Gray register beside them. Each Gray register is a plain flop bank that feeds only the first stage of its ``sync_2ff``.

- The write pointer and its Gray register are cleared only while ``arm`` is low in the lane domain. A lane reset stops the writes but leaves the pointer alone, so the core never samples a pointer that jumps.
- The read pointer and its Gray register are cleared while ``arm`` is low in the core domain.
- The lane side compares its write pointer with the synchronized read pointer. A write that would raise the occupancy above 32 is dropped and sets ``overflow``, which stays set until ``arm`` falls. The synchronized read pointer lags, so the check errs on the safe side and an unread entry is never overwritten.
- ``ack`` is the lane's view of ``arm``, registered in the lane domain whether or not the lane is in reset, and synchronized to the core. A lane in reset therefore still clears its pointers when ``arm`` falls, as long as its clock runs.
- ``released`` is the output of the lane's reset synchronizer, synchronized to the core. It falls as soon as the lane reset is asserted, with or without a lane clock. The core counts a lane's ``ack`` only while the lane is released, because a lane whose clock has not run since power-up holds an unknown ``ack``.

.. list-table:: Clock-domain crossings, per lane
   :header-rows: 1

   * - Signal
     - Bits
     - Direction
     - Source flop
     - Synchronizer
   * - ``arm``
     - 1
     - core to lane
     - ``deskew.arm``
     - ``buffer.arm_sync``
   * - read pointer
     - 6, Gray
     - core to lane
     - ``buffer.read_gray``
     - ``buffer.read_pointer_sync``
   * - write pointer
     - 6, Gray
     - lane to core
     - ``buffer.write_gray``
     - ``buffer.write_pointer_sync``
   * - ``released``, ``ack``, ``overflow``, ``fault``, ``in_sync``
     - 5 levels
     - lane to core
     - ``lane_reset_sync.stage2``, ``buffer.write_ack``, ``buffer.write_overflow``, ``receiver.fault``, ``receiver.in_sync``
     - ``buffer.status_sync``

There is no other path between the domains, and no multicycle or false path inside one clock.

Deskew and transport
--------------------

The link state is kept in ``deskew_transport`` and shown in ``LINK_STATUS`` [26:24].

.. list-table:: Link states
   :header-rows: 1

   * - Value
     - State
     - ``arm``
     - Leaves when
   * - 0
     - down
     - low
     - every lane is released and acknowledges low
   * - 1
     - arming
     - high
     - every lane is released and acknowledges high, with a restart request (event 1) unless a restart is already under way
   * - 2
     - waiting for alignment
     - high
     - the four buffer heads carry the first /A/ frame, a failure, or the timeout
   * - 3
     - aligned, discarding the rest of the ILAS
     - high
     - the 97th frame after the /A/ frame, released as the first user-data frame (event 2)
   * - 4
     - up
     - high
     - a failure

A lane's acknowledge counts only while the core sees the lane released, so ``arm`` rises again only after every lane has sampled it low in its own domain and cleared its write pointer and Gray register, whether or not the lane was in reset meanwhile. A lane held in reset keeps the link in down. A core reset puts the state machine in down, with ``arm`` low, and its first event is link down with cause [8]. Because ``arm`` is raised again only after every lane has acknowledged it low, a core reset pulse shorter than a lane synchronizer still clears every write pointer before the next alignment.

A lane whose clock is stopped at power-up holds unknown lane-side flops until the clock runs, which is why the PHY lane view requires its reset to stay asserted for a minimum number of rising edges of the running lane clock. ``arm`` is low all that time, since the core stays in down while the lane is in reset. The acknowledge, write pointer, Gray register and overflow flag are cleared at the third edge (two synchronizer stages, then the flops), and ``released`` rises two edges after the reset is released, so two edges in reset would be enough and the limit of four leaves two to spare. ``fault`` and ``in_sync`` are also counted only while the lane is released, so the link-down event and ``LINK_STATUS`` carry no unknown lane bits while a lane clock has not yet run.

In waiting, aligned and up, the buffers are read whenever all four show a word. The read goes to the four buffers in the same cycle, and the next read waits one cycle so that every ``available`` flag has seen the new read pointer. Lanes may arrive up to 12 words apart. In the 12-word test case the earliest lane's buffer holds at most 12 words as seen by the core, which leaves 20 words of margin for clock phase and synchronizer delay.

.. list-table:: Link-down causes
   :header-rows: 1

   * - Cause bit
     - Condition
     - Checked in states
   * - [8]
     - core reset
     - first event after reset
   * - [9]
     - a lane in reset or not acknowledging
     - 2, 3, 4
   * - [10]
     - a lane receiver fault
     - 3, 4
   * - [11]
     - a buffer overflow
     - 2, 3, 4
   * - [12]
     - a head that is not the first /A/ frame in state 2, or a frame with an alignment error or a second first-/A/ flag in states 3 and 4
     - 2, 3, 4

Faults are not checked while the tile waits for alignment, because the PHY is expected to send invalid words and /K/ while it restarts the link. A failure takes the state to down in the same cycle as the link-down event, drops ``link_up`` and ``arm``, and the frame that failed is not released. Several causes can be set in one event. The event's lane field is {lanes in fault, lanes not acknowledging}. A lane stays in fault after an alignment error until the next alignment, so the next restart request and ``LINK_STATUS`` [19:16] still name it.

A PHY restart that reaches the link in state 3 or 4 is itself a failure with cause [10], because its /K/ words put the lanes in fault. To keep one surplus restart request from starting a new request with every realignment, the core watches for a restart that is already under way. From a failure to the end of arming, it records every released lane that it sees in code-group sync with its fault set, which is a lane that has left its frame stream and receives /K/ again. If all four lanes have been recorded when they acknowledge high, arming ends without the request and the link aligns on that restart's own ILAS. If only some have, arming waits up to 128 cycles from its start for the others, since the /K/ runs can reach the lanes up to 12 words apart, and then sends the request. The record is kept from the failure on and not read at the end of arming alone, because a short /K/ run can be over before arming ends. After a timeout or a core reset the request is always sent.

If no alignment follows a restart request within ``LINK_TIMEOUT`` x 1,024 cycles, the state goes to down without an event, the lanes are re-armed (which empties the buffers), and the next restart request has cause [13]. A ``LINK_TIMEOUT`` of zero repeats the request as soon as the lanes have acknowledged again.

The first released frame after an alignment gets ``cfg_time_base`` as sampled at its release, and each later frame one more, modulo 2^32. The transport rebuilds carrier c as {Ic, Qc}, with Ic from lane c/2 and Qc from lane 2 + c/2, each converter taken from octets 0 and 1 (first converter) or 2 and 3 (second), most significant octet first.

``LANE_ERRORS`` byte N adds the alignment and character errors of every lane N frame read in states 3 and 4 and saturates at 255. The counts are cleared when the four first /A/ frames are read and, from register-map revision 1 on, by every read of ``LANE_ERRORS``. The writer raises ``lane_errors_clear`` in the cycle in which its reply takes the register value, so the reply holds the counts before the clear. A frame whose errors are counted in that same cycle starts the new count with its own errors, and no error is lost. The strobe forces the count to zero at the adder input and adds no flop, because revision 1 is made in metal from spare cells.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
   * - port to buffer write, frame on the word boundary
     - lane
     - 5
   * - port to buffer write, frame off the word boundary
     - lane
     - 4, counted from the word that completes the frame
   * - buffer write of the latest lane to ``frame_valid``
     - core
     - 6 or 7 edges from the first core edge after the write (synchronizer 2, pointer decode 1, ``available`` 1, read 1, release 1, and one more when the previous read blocks)

Verification
------------

``tests/unit/link/run.sh`` builds ``tests/unit/link/link_bench.sv`` with Verilator around a harness that holds the same lane section as the top level, checks that the two sections match, and runs every case in ``tests/cases/link``. ``tests/unit/link/make_case.py`` turns each case's stream line into PHY words through the transmitter of ``model/link.py`` and into the expected frames through its receiver. The cases ``lane_resets_all`` and ``power_up_states`` are written from fixed seeds by ``tests/unit/link/gen_reset_cases.py``, and are changed by rerunning it rather than by hand. The testbench uses four lane clocks of 10.000, 10.002, 9.998 and 10.004 ns at unrelated phases and a 1.25 ns core clock. It answers every restart request with its own PHY restart, which replays each lane's stream from its /K/ words. The answer comes 400 ns after the request unless the case sets another latency, and a case can delay each lane's restart further to model lane skew. It checks every released frame's data and time against the model, checks every link event in order, and fails on a lane stream that runs out. The script exits non-zero on any mismatch.

A case can also stop the lane clocks, which then stay low, and deposit random values into the lane-side flops of every lane while they are stopped: the ``arm`` synchronizer, ``write_ack``, the write pointer and its Gray register, the overflow flag, the read pointer synchronizer, and the receiver's ``in_sync`` and ``fault``. This stands for the state that a lane holds after power-up until its clock first runs.

A case can also play the writer's ``LANE_ERRORS`` read. The testbench raises ``lane_errors_clear`` for one cycle of a chosen kind (no frame counted, a frame counted without errors, or a frame with errors on a given lane) and checks the counts read and the counts after that edge. It finds that cycle by looking at the deskew's ``error_valid`` and per-lane step registers.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Covers
   * - ``phase_offsets``
     - lane 0 two octets off the word boundary, lane 3 five octets late (DR-1)
   * - ``no_skew``
     - every lane on the word boundary, no skew
   * - ``skew_12_words``
     - lane 2 twelve words after lane 0, two lanes off the word boundary
   * - ``lane_resets``
     - each lane reset alone in mid-traffic, for 20 ns to 1 us, with link down cause [9], restart and samples resuming (DR-10), new ``TIME_BASE`` each time including a start 16 frames before the 2^32 wrap
   * - ``core_resets``
     - a 50 ns core reset, a 2-cycle and a 1-cycle core reset pulse in mid-traffic (DR-6)
   * - ``lanes_held``
     - lanes held in reset from power-up for longer than a restart timeout and released in a mixed order, a lane held for 30 us in mid-traffic, a core reset while a lane is held, and a 2-cycle core reset while all lanes are held
   * - ``restart_timeout``
     - an unanswered restart request repeated with cause [13] after ``LINK_TIMEOUT`` x 1,024 cycles
   * - ``lane_errors``
     - a stray /K/ counted in ``LANE_ERRORS``, a misplaced /F/ taking the link down with cause [12], the count cleared at the next alignment
   * - ``lane_error_reads``
     - ``LANE_ERRORS`` reads in a cycle without a frame, with an error-free frame and with a frame that has errors on lane 0 or 1, counts that restart after each read, 255 held over 300 errors on lanes 1 and 3 and cleared by a read, and the clear at the next alignment after a lane reset
   * - ``lane_resets_all``
     - all four lane resets together for 1 ns to 200 ns, 15 times at different lane clock phases, each with one link down (cause [9]), one restart request and the link up after the restart
   * - ``power_up_states``
     - 28 power-ups with the lane clocks stopped and the lane resets asserted, each from a random lane-side state: the core leaves reset, the lane clocks start 3,000 cycles later and the resets are released 100 lane cycles after that (after the PHY lane view's least number of edges in the last four), with no link down other than the core reset's before the link comes up
   * - ``restart_surplus``
     - a restart latency of 1,500 cycles, lane 0 reset for 20 ns and lane 1 reset for 15 ns while the link waits for alignment, so that the second restart takes the aligned link down with cause [10], then the link up on that restart's own ILAS without a further request, and 100 us without an event
   * - ``restart_surplus_skewed``
     - as ``restart_surplus``, with each PHY restart reaching the lanes up to 12 words apart
   * - ``k_run_one_lane``
     - four /K/ words on one lane in user data: link down with cause [10], one restart request after arming has waited for the other lanes, and the link up after the restart

A Gray pointer sampled mid-change cannot occur in this simulation, since the synchronizers are ideal flops. The DR-10 case therefore checks the behaviour (link down, no stale frame released, clean restart), and the crossing itself rests on the Gray registers and the delay bounds on the pointer buses.

Synthesis
---------

``scripts/unit_synth.sh`` at 1.25 ns, ASAP7 LVT, slow corner, with fanout buffering and no placement, so the slack is optimistic:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Worst slack
   * - ``deskew_transport``
     - 1,509
     - +681 ps
   * - ``lane_receiver``
     - 655
     - +915 ps

The worst ``deskew_transport`` path is the carry of the 32-bit sample time increment, from ``frame_time`` to ``next_time``.
