Greigite-BDM interface
======================

The tile takes four JESD204B lanes from the SerDes PHY on the west edge, the burst plan from the burst-time-plan controller on the north edge, and sends reports back to the controller on the north edge and soft bits to the LDPC decoder on the east edge. This note gives everything that is seen at the ports and in the registers. The internal structure is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 800 MHz.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``laneN_clk``
     - in
     -
     - Recovered clock of lane N (N = 0 to 3), 100 MHz.
   * - ``laneN_rst_n``
     - in
     - async
     - Reset of lane N's receiver, active low.
   * - ``laneN_data[31:0]``
     - in
     - ``laneN_clk``
     - Four decoded octets. Bits [7:0] hold the octet received first.
   * - ``laneN_ctrl[3:0]``
     - in
     - ``laneN_clk``
     - Bit k is set when octet k is a control character (K28.x).
   * - ``laneN_valid``
     - in
     - ``laneN_clk``
     - The word is valid. Words with ``laneN_valid`` low are ignored.
   * - ``plan_tdata[63:0]``
     - in
     - ``core_clk``
     - Plan stream data (descriptors and configuration packets).
   * - ``plan_tvalid``, ``plan_tlast``
     - in
     - ``core_clk``
     - AXI4-Stream valid and last. Every plan packet is one beat, so ``plan_tlast`` must be high on every beat.
   * - ``plan_tready``
     - out
     - ``core_clk``
     - Plan stream ready. Low while the core is in reset.
   * - ``rpt_tdata[31:0]``
     - out
     - ``core_clk``
     - Report stream data.
   * - ``rpt_tvalid``, ``rpt_tlast``
     - out
     - ``core_clk``
     - AXI4-Stream valid and last. ``rpt_tvalid`` is low while the core is in reset.
   * - ``rpt_tuser``
     - out
     - ``core_clk``
     - High on the first beat of every report packet.
   * - ``rpt_tready``
     - in
     - ``core_clk``
     - Report stream ready.
   * - ``soft_tdata[63:0]``
     - out
     - ``core_clk``
     - Soft-bit stream data.
   * - ``soft_tvalid``, ``soft_tlast``
     - out
     - ``core_clk``
     - AXI4-Stream valid and last. ``soft_tvalid`` is low while the core is in reset.
   * - ``soft_tuser``
     - out
     - ``core_clk``
     - High on the header beat that opens every soft-bit packet.
   * - ``soft_tready``
     - in
     - ``core_clk``
     - Soft-bit stream ready.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Must be 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - chain's clock
     - Scan chain inputs. Chains 0 to 11 are clocked by ``core_clk``, chain 12 + N by ``laneN_clk``.
   * - ``scan_out[15:0]``
     - out
     - chain's clock
     - Scan chain outputs.

All AXI4-Stream ports follow the usual rules: a beat changes hands at a rising edge of ``core_clk`` where valid and ready are both high, and a source holds its data stable until then.

Lanes
-----

The link runs JESD204B subclass 0 with L = 4, M = 8, F = 4, S = 1, N' = 16, K = 32 and scrambling off. One frame is four octets on each lane, so each lane word is one frame once it is aligned, and a multiframe is 32 words. The ADC numbers its converters I0 to I3 and then Q0 to Q3.

.. list-table:: Lane map
   :header-rows: 1

   * - Lane
     - Octets 0 and 1
     - Octets 2 and 3
   * - 0
     - I0
     - I1
   * - 1
     - I2
     - I3
   * - 2
     - Q0
     - Q1
   * - 3
     - Q2
     - Q3

Each converter sample is 16 bits in two's complement, most significant octet first. Converter Ik and Qk form carrier k.

The PHY decodes 8b/10b only, so its word boundary can fall at any of the four octet positions of a frame. Every lane receiver works as follows:

- It searches for code-group synchronization, which is four consecutive valid words whose octets are all /K/ (K28.5, 0xBC).
- Once synchronized, it waits for the first /R/ (K28.0, 0x1C). The octet position of that /R/ is taken as octet 0 of every frame from then on. Every later word is built from the current and previous PHY words, so that octet 0 of a frame sits in bits [7:0].
- The initial lane alignment sequence (ILAS) is four multiframes, each of which starts with /R/ and ends with /A/ (K28.3, 0x7C). The second multiframe carries /Q/ (K28.4, 0x9C) and the link configuration in its second and third frames, which are not checked.
- The lane writes its elastic buffer from the frame that ends the first ILAS multiframe onward.
- In user data, the transmitter replaces the last octet of a frame with /F/ (K28.7, 0xFC), or of a multiframe with /A/, when it equals the last octet of the previous frame. The receiver restores the octet from the previous frame.
- An /A/ that is not in octet 3 of the last frame of a multiframe, or an /F/ that is not in octet 3, counts as an alignment error. A control character elsewhere in user data, and a word with ``laneN_valid`` low once the lane is aligned, count as character errors.
- A lane loses code-group synchronization after four words in a row with ``laneN_valid`` low, or four all-/K/ words in a row during the ILAS or user data. It is then in fault until its next /R/. A lane with an alignment error stays in fault until the next alignment.

The deskew holds every lane until all four buffers show the frame with the first /A/ at their heads, then reads all four on the same core cycle from then on, one frame at a time. Lanes may arrive up to 12 words apart. The next 96 frames are the rest of the ILAS and are discarded. The first user-data frame follows them and is given sample time ``TIME_BASE``. Every later frame's sample time is one more, modulo 2^32.

Plan stream
-----------

Every plan packet is one 64-bit beat. Bits [63:62] give its kind. A beat with ``plan_tlast`` low is dropped with an error report. Plan beat bits outside the listed fields are ignored.

.. list-table:: Plan beat kinds
   :header-rows: 1

   * - [63:62]
     - Kind
     - Fields
   * - 0
     - Burst descriptor
     - [61:60] carrier, [59] modulation (0 QPSK, 1 16QAM), [58:53] terminal, [52:43] length in symbols, [42:32] tag, [31:0] start sample time
   * - 1
     - Configuration write
     - [61:56] register address, [31:0] data
   * - 2
     - Configuration read
     - [61:56] register address
   * - 3
     - Reserved
     - Dropped with an error report.

A descriptor's length counts the 64-symbol preamble and must lie between 64 and 512. A descriptor outside that range is dropped with an error report. Each carrier has a queue of four descriptors, taken in the order of the stream.

The tile takes every beat into an input register that holds one beat, and handles the beat from there. ``plan_tready`` depends only on that register and the state of the tile, never on ``plan_tvalid``, ``plan_tdata`` or ``plan_tlast`` in the same cycle. A beat is taken whenever the register is empty or its beat is handled in the same cycle, so beats can follow one per cycle. A descriptor whose carrier's queue is full is taken into the register and waits there, with ``plan_tready`` low, until its queue has room. The handshake of that descriptor is complete and the beat after it is held, so a descriptor for one carrier can hold up the stream for all.

The head of each carrier queue is compared with the current sample time as the signed 32-bit difference ``start - time``:

- A difference greater than zero waits.
- A difference of zero starts the burst. The first sample of the burst is the sample with that time, and the burst takes 2 x length samples of its carrier.
- A negative difference drops the descriptor at once with a late report. Since the comparison is signed, a start time just past the 2^32 wrap is in the future, and a late descriptor never stalls its queue.
- The tile has eight burst buffers, which all carriers share. When a burst should start and no buffer is free for it, the descriptor is dropped with an overrun report. Bursts that start at the same time take the free buffers in carrier order.

While the link is down, the time does not advance, and every descriptor that reaches the head of a queue is dropped with a link-down report. When the link goes down, the bursts that are still filling are aborted with a report each.

Registers
---------

This is register-map revision 1, which the ``ID`` register names in its
bits [15:8]. Revision 0 (releases 1.0 and 1.1) differs in two rows: its
``ID`` reads 0x6B0D_00nn, and its ``LANE_ERRORS`` keeps counting across
reads and is cleared only at an alignment.

Configuration writes take effect in stream order, before any later beat is handled, so a read returns the value after every earlier write in the stream. Addresses not listed give an error report and change nothing. Writes to read-only registers are ignored without a report. Register bits outside the listed fields read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 18 46

   * - Address
     - Name
     - Access
     - Reset value
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x6B0D_01nn
     - Tile identification. [15:8] is the register-map revision, 1. nn is ``FFE_TAPS``.
   * - 0x01
     - ``TIME_BASE``
     - RW
     - 0
     - Sample time given to the first user-data frame after each alignment.
   * - 0x02
     - ``TIME_NOW``
     - RO
     - 0
     - Sample time of the last frame that has been released. It holds while the link is down.
   * - 0x03
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] link up, [7:4] lane acknowledges, [11:8] lanes synchronized, [19:16] lanes in fault, [26:24] link state (0 down, 1 arming, 2 waiting for alignment, 3 aligned and discarding the ILAS, 4 up).
   * - 0x04
     - ``LINK_TIMEOUT``
     - RW
     - 64
     - [15:0] time between repeated restart requests, in units of 1,024 core cycles.
   * - 0x05
     - ``EQ_STEP``
     - RW
     - 0x0D05_0008
     - [3:0] LMS step shift, [11:8] reserved, [20:16] carrier-loop proportional shift, [28:24] carrier-loop integral shift.
   * - 0x06
     - ``LANE_ERRORS``
     - RO
     - 0
     - Byte N counts lane N's alignment and character errors since the later of the last read of this register and the last alignment, saturating at 255. A read returns the counts and clears them: an error counted in the cycle in which the read takes the value is counted after the clear, so no error is lost. Reads of other registers leave the counts alone.
   * - 0x07
     - ``STAGE_CYCLES``
     - RO
     - 0
     - [15:0] the most core cycles that the estimator has taken for one burst, [31:16] the same for the equalizer, counted from taking the burst to finishing it, since reset.
   * - 0x08 + k
     - ``DEFAULT_TAP`` k
     - RW
     - see text
     - [27:14] in-phase part, [13:0] quadrature part of tap k, for k = 0 to ``FFE_TAPS`` + 2.

Taps k = 0 to ``FFE_TAPS`` - 1 are the feedforward taps and the last three are the decision-feedback taps b1 to b3. Tap values are signed 14-bit with 1.0 at 4,096. The reset value is 1.0 on feedforward tap 1 and zero elsewhere. A terminal's first burst after a core reset starts from these default taps. Later bursts of the same terminal on the same carrier start from the taps that the previous burst ended with. The default taps, ``EQ_STEP`` and the preamble are read at the start of each burst's equalization, so a write during a burst takes effect from the next burst on.

Report stream
-------------

Reports are packets of 32-bit beats, with ``rpt_tuser`` on the first beat and ``rpt_tlast`` on the last. Bits [31:28] of the first beat give the kind.

.. list-table:: Report kinds
   :header-rows: 1
   :widths: 12 20 68

   * - [31:28]
     - Kind
     - Beats
   * - 1
     - Burst
     - Beat 0: [27:26] carrier, [25] modulation, [24:19] terminal, [18:8] tag, [3:0] status. Beat 1: start time. Beat 2: [31:16] frequency estimate, [9:0] length.
   * - 2
     - Link
     - One beat: [27:24] event, [23:20] lanes in fault, [19:16] lanes not acknowledging, [13:8] cause.
   * - 3
     - Register
     - Beat 0: [5:0] address. Beat 1: the register's value.
   * - 15
     - Error
     - One beat: [27:24] code, [5:0] address for a register error.

.. list-table:: Burst status
   :header-rows: 1

   * - Status
     - Meaning
     - Soft-bit packet
   * - 0
     - Demodulated
     - sent
   * - 1
     - Late: the start time had passed when the descriptor reached the head of its queue
     - none
   * - 2
     - Aborted: the link went down while the burst was filling
     - none
   * - 3
     - Link down when the descriptor reached the head of its queue
     - none
   * - 4
     - Overrun: no burst buffer was free for it at the start time
     - none

A drop still waiting for room in the report ring when the link goes down is reported with status 3. The frequency estimate is zero in every report but a demodulated one.

.. list-table:: Link events
   :header-rows: 1

   * - Event
     - Meaning
   * - 0
     - Link down. The cause bits say why: [8] core reset, [9] a lane in reset or not acknowledging, [10] a lane lost code-group synchronization, [11] a buffer overflow, [12] an alignment error. In the report with cause [8] the lane fields are free.
   * - 1
     - Restart request. Every lane is out of reset and armed, and the tile waits for an ILAS. The controller restarts the link through the PHY when it reads this report. Cause [13] is set when the request is repeated because no alignment followed within ``LINK_TIMEOUT``. After a link down, no request is sent if every lane is already receiving the /K/ words of a PHY restart by the end of arming, and the link aligns on that restart instead. A controller that restarts the PHY once for every request it reads, with any latency, therefore gets the link up after the restart that follows the last failure.
   * - 2
     - Link up. All four lanes are aligned and the first user-data frame has been released.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 1
     - Plan beat with ``plan_tlast`` low
   * - 2
     - Register address not listed
   * - 3
     - Reserved plan kind
   * - 4
     - Descriptor length outside 64 to 512

A beat with ``plan_tlast`` low gets code 1 whatever its kind.

Soft-bit stream
---------------

Every burst that is demodulated gives one soft-bit packet, in the order in which the bursts finished filling. The packet starts with a header beat, with ``soft_tuser`` high, then carries the log-likelihood ratios (LLRs) of the data symbols, eight 8-bit LLRs a beat. ``soft_tlast`` marks the last beat. A burst of 64 symbols has no data symbols, so its packet is the header alone, with ``soft_tlast`` on it.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - tag
   * - [12:11]
     - carrier
   * - [18:13]
     - terminal
   * - [19]
     - modulation
   * - [31:20]
     - number of LLRs that follow
   * - [63:32]
     - start sample time

LLR n of the packet is in byte n mod 8 of data beat n / 8, with byte j at bits [8j+7:8j]. Bytes past the last LLR of the last beat are zero. LLRs run in symbol order from symbol 64 and, within a symbol, in bit order b0, b1 (QPSK) or b0, b1, b2, b3 (16QAM). Each LLR is a signed 8-bit value, saturated to -127 to +127, and a positive value favours a bit of 0.

The constellations are Gray mapped. In QPSK, b0 gives the sign of I and b1 the sign of Q, with 0 for positive. In 16QAM, b0 and b1 give the I level and b2 and b3 the Q level: 00 is +3, 01 is +1, 11 is -1 and 10 is -3.

Preamble
--------

The first 64 symbols of every burst are the QPSK preamble. Symbol k carries bits b0 = p(2k) and b1 = p(2k+1) of the PRBS7 sequence p with polynomial x^7 + x^6 + 1, started from all ones. The first output bit is p(0), the exclusive-or of the two most significant state bits, which is then shifted in at the bottom.

Resets
------

Each of the five reset ports acts on its own domain alone.

- A core reset clears the core side: descriptor queues, burst buffers' state, the estimator and equalizer, the reports and soft packets in flight, and the tap-store valid flags, so every terminal's next burst starts from the default taps. The configuration registers return to their reset values. The tile leaves reset with the link down and sends a link-down report with cause [8] as its first report. It then sends a restart request once every lane is out of reset and acknowledges.
- A reset of lane N clears that lane's receiver, which returns to code-group search. The core sees the lane in reset and takes the link down with cause [9], aborts the bursts that are filling, and sends one restart request once every lane is out of reset and acknowledges again. A lane reset of any length, on one lane or on all four together, gives one link down and one request.
- Whenever a lane clock has been stopped, as at power-up before the PHY has locked, the lane reset must be asserted before the clock runs again and stay asserted for as many running clock edges as the PHY lane view gives (Reset and link restart).
- While ``core_rst_n`` is low, ``plan_tready``, ``rpt_tvalid`` and ``soft_tvalid`` are low at every clock edge. A report or soft packet that was cut by a core reset is not finished. The next packet opens with ``rpt_tuser`` or ``soft_tuser`` high, and a receiver must discard an open packet when it sees a first beat.
- Lane words are ignored while the lane or the core is in reset.

Where requests meet
-------------------

- Reports that become ready in the same cycle leave in this order: link events, then burst reports of dropped descriptors (late, link down, overrun) by carrier number, then aborted bursts by carrier number and, within one carrier, in start order, then demodulated bursts, then register replies and error reports in stream order. Otherwise reports leave in the order in which they arose.
- Burst reports of demodulated bursts and their soft packets leave in the same order, but the two streams are not aligned with each other.
- A configuration write and a descriptor are handled in stream order. A register read returns the value after every earlier write.
- Two carriers whose bursts finish filling in the same cycle are equalized in carrier order.
- Estimates of bursts whose preambles are complete are taken in the order of their bursts' end times, the earliest first, and in carrier order on a tie.
