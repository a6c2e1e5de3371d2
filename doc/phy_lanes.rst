PHY lane view
=============

The tile takes four JESD204B lanes from the SerDes PHY on its west edge. The PHY hands over each lane as a 32-bit word of four 8b/10b-decoded octets, with one control flag per octet and a valid flag, on the lane's own recovered clock. Everything after the decoder is done in the tile: code-group synchronization, frame alignment, ILAS tracking, /F/ and /A/ replacement, lane deskew and the rebuilding of four carriers of complex 16-bit samples. This note is what the PHY has to meet at the tile's lane pins, and what the tile does with what it receives.

Link
----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Subclass
     - 0
   * - Lanes (L)
     - 4
   * - Converters (M)
     - 8 (I0 to I3, then Q0 to Q3)
   * - Octets per frame (F)
     - 4
   * - Samples per converter and frame (S)
     - 1
   * - N'
     - 16
   * - Frames per multiframe (K)
     - 32
   * - Scrambling
     - off

One frame is four octets on each lane, so a lane word is exactly one frame once it is aligned, and a multiframe is 32 words.

Ports
-----

Every lane N (0 to 3) has the same seven ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``laneN_clk``
     - in
     -
     - Recovered clock of lane N, 100 MHz.
   * - ``laneN_rst_n``
     - in
     - async
     - Reset of lane N's receiver, active low.
   * - ``laneN_data[31:0]``
     - in
     - ``laneN_clk``
     - Four decoded octets. Octet k is in bits [8k+7:8k], and bits [7:0] hold the octet received first.
   * - ``laneN_ctrl[3:0]``
     - in
     - ``laneN_clk``
     - Bit k is set when octet k is a control character (K28.x).
   * - ``laneN_valid``
     - in
     - ``laneN_clk``
     - The word carries four octets. A word with ``laneN_valid`` low carries none.

Lane order and octet map
------------------------

Each converter sample is 16 bits in two's complement and travels in two octets, most significant octet first. Converters Ik and Qk form carrier k.

.. list-table::
   :header-rows: 1

   * - Lane
     - Octet 0
     - Octet 1
     - Octet 2
     - Octet 3
   * - 0
     - I0 [15:8]
     - I0 [7:0]
     - I1 [15:8]
     - I1 [7:0]
   * - 1
     - I2 [15:8]
     - I2 [7:0]
     - I3 [15:8]
     - I3 [7:0]
   * - 2
     - Q0 [15:8]
     - Q0 [7:0]
     - Q1 [15:8]
     - Q1 [7:0]
   * - 3
     - Q2 [15:8]
     - Q2 [7:0]
     - Q3 [15:8]
     - Q3 [7:0]

Octet numbers are frame positions, counted from the frame's first octet. They match the bit positions of ``laneN_data`` only when the PHY's word boundary falls on the frame boundary, which the tile does not require (see below). The lane order is fixed in the RTL, so a PHY lane that lands on the wrong pin gives wrong samples and no error.

Word boundary and frame alignment
---------------------------------

The PHY decodes 8b/10b only, so its word boundary can fall at any of the four octet positions of a frame. Each lane receiver finds the frame boundary itself:

- Code-group synchronization is four consecutive valid words whose four octets are all /K/ (K28.5, 0xBC).
- Once synchronized, the receiver waits for the first /R/ (K28.0, 0x1C). The octet position of that /R/ in the PHY word is taken as octet 0 of every frame from then on. If a word holds more than one /R/, the lowest position counts.
- Every later frame is built from the previous and the current PHY word by a 4:1 octet rotate, so that octet 0 sits in bits [7:0] and /A/ and /F/ in octet 3.
- The ILAS is four multiframes, each starting with /R/ and ending with /A/ (K28.3, 0x7C). The second multiframe carries /Q/ (K28.4, 0x9C) and the link configuration in its second and third frames, which the tile does not check.
- The frame count from the /R/ gives the multiframe position. It runs on through user data and does not follow the received /A/ characters.
- In user data, an /F/ (K28.7, 0xFC) or /A/ in octet 3 is replaced by octet 3 of the previous frame.

The PHY must hold its word boundary from the /R/ on. An /A/ or /F/ that a moved boundary puts outside octet 3 is an alignment error, and the receiver does not realign until the next ILAS.

The receiver writes its elastic buffer from the frame that ends the first ILAS multiframe (the first /A/) onward, and only while the link has armed it. A lane armed in the middle of a stream waits for the next ILAS.

``ctrl`` and ``valid``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Use in the tile
   * - ``laneN_ctrl[k]`` set
     - Octet k is a control character. /K/, /R/, /A/, /F/ and /Q/ are recognized only with the flag set and the matching octet value. In user data only /A/ and /F/ in octet 3 are expected, and every other control character counts as an error (next section).
   * - ``laneN_ctrl[k]`` clear
     - Octet k is data, whatever its value.
   * - ``laneN_valid`` high
     - The word is taken, one word per rising edge of ``laneN_clk``.
   * - ``laneN_valid`` low
     - The word is skipped and its octets are ignored. It does not advance the frame count. Before synchronization it breaks a run of /K/ words. Once the lane is synchronized, each invalid word just ahead of a user-data frame counts as a character error, and four in a row lose code-group synchronization.

Lane errors
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition, in user data
     - Result
   * - /A/ or /F/ in octets 0 to 2, or /A/ in octet 3 of a frame that does not end a multiframe
     - alignment error: the link goes down with cause [12], and the lane stays in fault until the next alignment
   * - any other control character, or an invalid word just ahead of the frame
     - character error, counted in ``LANE_ERRORS``; the link stays up
   * - four invalid words in a row (any synchronized state), or four all-/K/ words in a row (ILAS or user data)
     - the lane drops out of its frame stream and is in fault until its next /R/; once aligned, the link goes down with cause [10]

``LANE_ERRORS`` byte N counts lane N's alignment and character errors since the later of the last read of the register and the last alignment, and saturates at 255 (register-map revision 1; revision 0 cleared it only at an alignment). Faults are not checked while the tile waits for alignment, because the PHY is expected to send invalid words and /K/ while it restarts the link.

Clocks and timing at the pins
-----------------------------

Each ``laneN_clk`` is the recovered clock of its lane, 100 MHz (10.0 ns), and clocks that lane's receiver and the write side of its elastic buffer. The lane clocks are asynchronous to ``core_clk`` (800 MHz) and to each other. Every input is sampled on the rising edge of its lane clock. ``laneN_clk`` must run while ``laneN_rst_n`` is high, and the PHY asserts the lane reset before the recovered clock stops.

The constraints put the lane inputs at these delays from the rising edge of their lane clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Input delay, min
   * - ``laneN_data``, ``laneN_ctrl``, ``laneN_valid``
     - ``laneN_clk``
     - 4.0 ns
     - 0 ns

A lane input may therefore change at the rising edge of its lane clock at the earliest, and must be settled 4.0 ns after that edge. Once the clock tree is built, the constraints count these delays from the lane clock's mean arrival at the lane's registers. Each lane clock carries 300 ps of setup and 8 ps of hold uncertainty, and the timing derates are 5% on cells and nets. ``laneN_rst_n`` is asserted asynchronously and released through a two-flop synchronizer on its lane clock, and its paths are bounded to 1.0 ns instead of timed against the clock.

The setup and hold that the tile's timing model (the Liberty view of the ``func`` mode) asks at each lane's pins, related to the rising edge of ``laneN_clk`` at its pin, are the figures that the PHY signs against. The table gives the worst of each lane's 37 inputs, read by ``make port-timing`` from the models of run R17, release 1.3 (``runs/port_timing.txt`` now holds the figures of R19's models, release 1.4, which this table has not taken yet; R13's models, release 1.1, asked 79.0 to 96.1 ps of setup and -20.2 to -21.7 ps of hold at SS). A negative hold means that the input may change that long before the clock edge. The models carry no derates, so the PHY's own timing adds them.

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - 0
     - 74.0 ps
     - -12.1 ps
     - 16.6 ps
     - 13.2 ps
   * - 1
     - 82.3 ps
     - -16.7 ps
     - 23.0 ps
     - 7.4 ps
   * - 2
     - 88.8 ps
     - -20.9 ps
     - 25.0 ps
     - 5.1 ps
   * - 3
     - 94.8 ps
     - -21.4 ps
     - 28.6 ps
     - 5.4 ps

With the 4.0 ns and 0 ns of the constraints, counted from the lane clock's mean arrival at the lane registers, the sign-off timing of the same layout meets setup and hold on every lane input at SS, TT and FF (release 1.3's reading on R17's database, ``build/signoff/release``, where setup and hold are met at every endpoint).

Pins
----

The lane pins are on the west edge, on M4, in lane order with lane 0 northmost. Each lane's pins sit in a 20 um band just north of its own elastic buffer, in the order ``laneN_clk``, ``laneN_rst_n``, ``laneN_valid``, ``laneN_ctrl[0]`` to ``[3]``, ``laneN_data[0]`` to ``[31]`` from south to north. The positions below come from the routed database named in the table's first line.

.. include:: ../runs/lane_pins.rst

Deskew and elastic buffer
-------------------------

Each lane writes a 32-word elastic buffer on its own clock, and the core reads all four buffers together. The deskew holds every lane until all four buffers show the frame with the first /A/ at their heads, then reads the four on the same core cycle, one frame at a time. Lanes may arrive up to 12 words apart. In that case the earliest lane's buffer holds at most 12 words as seen by the core, which leaves 20 words for clock phase and synchronizer delay. The depth of 32 covers the 12 words of skew, three words of pointer synchronization and margin. Skew beyond 12 words has not been simulated.

A write that would raise a buffer's occupancy above 32 is dropped and sets the lane's overflow flag, so an unread word is never overwritten. The flag stays set until ``arm`` falls. While the tile waits for alignment, discards the ILAS or has the link up, an overflow takes the link down with cause [11].

After the four first /A/ frames are read, the next 96 frames are the rest of the ILAS and are discarded. The first user-data frame follows them and is given the sample time ``TIME_BASE``, and every later frame one more, modulo 2^32.

Reset and link restart
----------------------

The tile has no SYNC~ output. It asks the burst-time-plan controller for a link restart with a report, and the controller restarts the link through the PHY. The path from the controller to the PHY is outside the tile and is not described in the project.

The core raises ``arm`` to all four lanes, and each lane returns an acknowledge, which is its own view of ``arm``. A lane keeps sampling ``arm`` in reset as long as its clock runs, and the core counts its acknowledge only while it sees the lane out of reset. A lane's write pointer is cleared only while ``arm`` is low in its domain. From a core reset, a link failure or a lane reset, the link comes up as follows:

1. Link down: ``arm`` is low. The tile waits until every lane is out of reset and acknowledges low, so every lane has cleared its write pointer before ``arm`` rises again.
2. Arming: ``arm`` goes high. The tile waits until every lane is out of reset and acknowledges high, then sends the restart request (link event 1), unless a PHY restart is already under way (below).
3. Waiting for alignment: the PHY sends /K/ for code-group synchronization and then the ILAS on all four lanes. Each lane writes its buffer from its first /A/ frame.
4. Aligned: all four buffer heads carry the first /A/ frame. The rest of the ILAS is discarded.
5. Up: the 97th frame after the first /A/ frame is released as the first user-data frame, and the tile sends link up (link event 2).

If no alignment follows a restart request within ``LINK_TIMEOUT`` x 1,024 core cycles, the tile drops ``arm`` without a report, re-arms the lanes, which empties the buffers, and repeats the request with cause [13]. ``LINK_TIMEOUT`` resets to 64, about 82 us at 800 MHz, and a value of zero repeats the request as soon as the lanes acknowledge again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Tile's response
   * - ``laneN_rst_n`` low
     - Lane N returns to code-group search and stops writing, and its words are ignored. The core takes the link down with cause [9] and aborts the bursts that are filling. The sequence restarts at step 1 and stays there until the lane is out of reset, and the one restart request waits until every lane is out of reset and acknowledges.
   * - ``core_rst_n`` low
     - The core side is cleared. The tile leaves reset with the link down, its first report is link down with cause [8], and ``arm`` stays low until every lane has acknowledged low, which also covers a reset pulse shorter than a lane synchronizer.
   * - Lane fault, overflow or alignment error
     - The link goes down in the same cycle with its cause, the failing frame is not released, and the sequence restarts at step 1.

The tile sends a restart request only when every lane is out of reset and has acknowledged ``arm`` high. A restart that the PHY completes while a lane is still in reset would leave that lane searching for /K/ in user data, with nothing left to trigger a new request.

A PHY restart whose /K/ words reach the link once it is aligned or up takes the link down with cause [10], like any loss of the frame stream. So that one surplus request does not keep a restart in flight for ever, the tile does not ask again for a restart that is already under way. From a failure to the end of arming, it notes each lane that it sees in code-group sync without an /R/ yet after dropping out of its frame stream. If every lane has been seen so, arming ends without the request and the link aligns on that restart's own ILAS. If only some lanes have, the tile waits up to 128 core cycles from the start of arming for the rest, because the /K/ words can reach the lanes up to 12 words apart, and then sends the request. After a ``LINK_TIMEOUT`` repeat or a core reset the request is always sent. A controller that restarts the PHY once for every request it reads, with any latency, therefore gets the link up after the restart that follows the last failure, and a surplus request costs one link-down report and one realignment.

Whenever a lane clock has been stopped, as at power-up until the PHY has locked, the lane reset must be asserted before the clock runs again and stay asserted for at least four rising edges of the running lane clock before it is released. The lane's flops hold unknown or stale values while the clock is stopped. With this limit the lane has sampled ``arm`` low, which the core holds while any lane is in reset, and cleared its pointers and acknowledge before the core sees it out of reset.

Not fixed by the project
------------------------

The following are not given anywhere in the project, and this note makes no assumption about them:

- the frequency tolerance of the lane clocks against each other and against ``core_clk``, and their duty cycle and jitter (the unit testbench runs the lane clocks at 10.000, 10.002, 9.998 and 10.004 ns, and the constraints carry 300 ps of setup uncertainty)
- whether the four lanes deliver valid words at exactly the same average rate. The deskew reads the four buffers together, so a lane that delivers more valid words than the others over a long run fills its buffer toward overflow
- when and why the PHY drives ``laneN_valid`` low, and what it sends on an 8b/10b code or disparity error
- how the controller restarts the link through the PHY, and how long that takes
- the drive strength and transition time of the PHY's outputs (the constraints drive every port with a ``BUFx2_ASAP7_75t_R``)

Verification
------------

The lane path is covered by the link unit testbench. It drives PHY words made by the reference model's JESD204B transmitter into a harness that holds the same lane section as the top level, and checks every released frame and link event against the model. Its cases cover lanes off the word boundary, 12 words of skew, lane and core resets of many lengths, lanes held in reset, the restart timeout and lane errors. Further cases cover the controller answering restart requests late (1,500 core cycles), with lane skew in the PHY restart, all four lane resets together from 1 ns to 200 ns, and power-up from random lane states with the lane clocks stopped and the lane resets asserted, released 100 lane cycles after the clocks start or after the least number of edges given above. It uses ideal synchronizers, so a Gray pointer sampled mid-change does not occur there, and the crossings rest on the Gray registers and the delay bounds on the pointer buses. The testbench's PHY is the model, so the tile has not been run against a PHY's own model or netlist.
