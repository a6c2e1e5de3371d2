Equalizer and carrier loop
==========================

The equalizer takes one complete burst at a time from the burst writer, trains on the stored preamble and then demodulates the data symbols at one symbol per clock. It is a decision-feedback equalizer with a half-symbol-spaced feedforward section, followed by the carrier derotation, three feedback taps and a QPSK and 16QAM slicer. The structure follows the joint carrier loop and adaptive equalizer of "QAM carrier recovery loop with adaptive equalizer" (section 1, joint structure): the carrier loop sits after the feedforward filter, so its delay stays short. The unit is ``equalizer`` in ``rtl/equalizer.v`` with sub-modules ``rtl/eq_*.v``. The bit-exact model is ``model/equalizer.py``.

Operation
---------

A job runs through these steps:

- The job is taken (``eq_job_valid`` and ``eq_job_ready``). The carrier's tap store is read at the terminal's address, and rows 0 and 1 of the burst are requested.
- The tap registers are loaded from the tap store when the terminal's valid flag is set, and from ``cfg_default_taps`` otherwise. ``EQ_STEP`` is sampled in the same cycle, and the soft-packet header is queued.
- The symbols are issued in the order 0 to 63 (first preamble pass), 0 to 63 again (second pass), then 64 to length - 1, one per enabled cycle.
- The pipeline drains for 14 cycles, until the last symbol's feedforward update is done.
- The taps are written back to the tap store, the valid flag is set, and ``eq_done_valid`` pulses in the next cycle.

The whole pipeline advances on one enable, ``run``. It drives the enable of the pipeline clock gate, so a stall freezes every register of the datapath, including both loops and all tap updates in flight. ``run`` is low only when the two-entry soft-bit queue could not take a beat in the next cycle. The results therefore never depend on ``soft_tready``, only their timing does. Burst rows are requested ahead of the symbols and are captured into two row slots whose own clock gates open when a row arrives, so a stall never loses a row.

Training
~~~~~~~~

The first pass acquires the carrier phase. During it the decisions are the known preamble symbols, and the taps and the loop integrator are held, because a burst may start at any phase and a pull-in would wind the integrator up to a wrong frequency and make the LMS shrink and rotate the feedforward taps. The phase is not pulled in by the loop. It is measured and set in one step:

- The error stage sums z conj(d) over first-pass symbols 0 to 15. The decisions are the preamble's outer points, so the sum points along the phase error whatever the input level.
- One cycle turns the sum by a quarter turn towards the positive real axis (by -90 degrees when its imaginary part is positive, else by +90). Eight shift-and-add rotation steps, step i by atan(2^-i) in the direction that moves the imaginary part towards zero, bring it onto the real axis. The angle register adds up the turns, 2^16 to the turn, with atan(2^-i) rounded (8,192, 4,836, 2,555, 1,297, 651, 326, 163 and 81).
- The NCO phase takes the angle, shifted left by 8, in the cycle after the last step. In the same cycle the taps are halved when the rotated sum shows them too large for the input level (Input level and fixed point, below).
- The loop stays open (the detector gives 0) until the first symbol derotated after that jump reaches the error stage. The proportional path then runs for the rest of the pass.

Counted in enabled cycles from the first issue, the sum takes cycles 10 to 25, the quarter turn cycle 26, the rotation steps cycles 27 to 34 and the jump cycle 35. Symbols from 33 on are derotated after the jump, and the loop takes errors from cycle 43. The measured angle is within about half a degree of the sum's angle, and the sum's angle is the mean phase error of symbols 0 to 15, so what remains for the proportional path is the angle noise of 16 symbols and the drift of a preset frequency error over about 25 symbols.

The second pass repeats the preamble with all adaptation running. The integrator state that the second pass builds carries on into the data. The data symbols are decided by the slicer.

At the wrap into the second pass three things happen:

- The NCO phase steps back by 64 times the frequency word, so the second pass sees the preamble at the phase of the first. The integrator is still zero at that point, so this equals 64 times the full NCO frequency.
- The feedforward delay line restarts. Samples before sample 0 are taken as zero, as at the start of the first pass.
- The feedback registers restart. Symbol n of either pass uses no decision older than symbol 0.

Pipeline
--------

Each stage takes one enabled cycle. Stage s holds the symbol issued s enabled cycles earlier.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Module
     - Work
   * - 0
     - ``equalizer``
     - Issue. The sample pair x(2n), x(2n+1) enters the feedforward window.
   * - 1
     - ``eq_ffe``
     - Partial products. Each tap part is multiplied by the signed upper 6 bits and by the unsigned lower 5 bits of each sample part.
   * - 2
     - ``eq_ffe``
     - Tap terms. The partial products of each tap are added into its contribution to the in-phase and the quadrature part.
   * - 3
     - ``eq_ffe``, ``eq_sincos``
     - Half sums, one over the early taps 0 to ceil(FFE_TAPS/2) - 1 and one over the rest. First table cycle.
   * - 4
     - ``eq_ffe``, ``eq_sincos``
     - Sum of the halves, scaling and saturation. Octant swap and signs.
   * - 5
     - ``eq_derotator``
     - Derotation partial products. The cosine and sine are split into their signed upper 6 bits and unsigned lower 5 bits.
   * - 6
     - ``eq_derotator``, ``eq_lookahead``
     - Derotation sums. Single and triple of b3 for the next symbol.
   * - 7
     - ``eq_lookahead``
     - Common term: derotated output plus b3 d(n-3). Point products of b1 and b2 for the next symbol.
   * - 8
     - ``eq_lookahead``
     - Sums: d(n-2) selects b2 d(n-2), which is added in carry-save form to the common term and b1 a for all 16 points a.
   * - 9
     - ``eq_lookahead``
     - All 16 sums are sliced, d(n-1) selects the output z(n) and the decision d(n).
   * - 10
     - ``eq_error``, ``eq_loop``, ``eq_llr``
     - Error, phase detector, raw soft values. In the first pass, the acquisition sum.
   * - 11
     - ``eq_loop``, ``eq_adapt``, ``eq_llr``
     - PI filter and NCO step. Feedback tap steps. Back-rotation products. LLR scaling and clamp.
   * - 12
     - ``eq_adapt``, ``eq_llr``
     - Feedback tap update. Back-rotated step. LLR packing.
   * - 13
     - ``eq_adapt``, ``equalizer``
     - Feedforward tap steps. A full beat enters the soft-bit queue.
   * - 14
     - ``eq_adapt``
     - Feedforward tap update.

The NCO phase advances on every enabled cycle, and the table reads it while the symbol is in stage 3.

The feedforward and derotation multiplications are split over two cycles. In the feedforward filter both halves of the product sit outside the loops, so the split adds a stage. The derotation is part of the carrier loop, so its partial products take the product cycle and their sum takes the sum cycle, and the loop keeps its length.

Decision feedback closes in one cycle. The newest decision d(n-1) only selects one of 16 ready sums and one of 16 ready slicer results. The older decisions each select a ready value with a sign. Beside the decision register the slicer keeps the two product indexes of the decision one-hot, so d(n-2) selects its product through a single AND-OR level, and the sum then needs one full-adder level and one carry-propagate adder. Only eight values are kept per feedback tap, because for a point a with levels l_I = s_I u and l_Q = s_Q v (u and v are 1 or 3) both parts of b a are one of

- b_I u - b_Q v or b_I u + b_Q v (in-phase part, with the sign s_I, the first when s_I = s_Q),
- b_I v + b_Q u or b_I v - b_Q u (quadrature part, with the sign s_Q, the first when s_I = s_Q).

A negative term is added as its complement with a carry into the least significant bit. For b3 the single and triple of each tap part are kept instead, since d(n-3) is known one stage before the common term is formed.

The carrier loop runs from the slicer error in stage 9 through the phase detector (stage 10), the PI filter (stage 11), the NCO, the two table cycles (stages 3 and 4 of a later symbol) and the two derotation cycles. The corrected derotation is ready 7 cycles after the error. An error of symbol n first affects the derotation of symbol n + 10.

The tap steps are registered one stage ahead of their updates, and the updates land at the end of stage 12 (feedback) and stage 14 (feedforward). The feedforward products of symbol m use the taps after the updates of symbols up to m - 14. The look-ahead reads b3 in stage 6 and b1 and b2 in stage 7, so symbol m uses feedback taps updated by symbols up to m - 7 (b3) and m - 6 (b1, b2). The model steps the same registers cycle by cycle.

Cycle count
~~~~~~~~~~~

With ``soft_tready`` always high the queue never fills and ``run`` stays high. A job of L symbols takes L + 84 cycles from the cycle after the handshake up to and including the ``eq_done_valid`` cycle: 1 tap and row read, 2 cycles for the first two rows, 1 load cycle, L + 64 symbols, 14 drain cycles, 1 write-back and the done pulse. A 512-symbol burst takes 596 cycles, against the budget of 1,024. The testbench prints it as ``FIGURE eq_burst_cycles``.

Input level and fixed point
---------------------------

The nominal input puts the QPSK points and the preamble of both modulations at plus or minus 6,144 per axis, and the 16QAM points at plus or minus 2,048 and 6,144. QPSK thus sits on the 16QAM corners, so one set of look-ahead products serves both modulations. A sample enters the filter as its 11 upper bits (the sample shifted right by 5), which leaves a factor of 5 of headroom above the corners at the filter input. The 13-bit filter output saturates at 4,095, which is 2.67 times the corner level of 1,536.

An LMS step and a tap's least significant bit move the filter output in proportion to the input, because the steps do not depend on the input level. At a high input the taps settle small and their steps become coarse, and at a low input the taps run out of range and the adaptation and the carrier loop slow down. The filter's gain therefore follows the input level in octaves. In the first pass the filter adds up a level sum, max + min / 2 of the axis magnitudes of the on-time filter samples x(2n) of symbols 0 to 15. It is taken before the taps, so it measures the input and not the taps that the terminal has stored. It is about 5,300 at the nominal input through the float channel of the verification section, within about 3% over carrier phases and offsets. From the second pass on, the filter sum of every symbol is shifted right by 5, 6, 7 or 8 bits when the level sum is below 1,408, below 2,816, below 5,632, or at least 5,632 (11, 22 and 44 times 128, about 0.27, 0.54 and 1.08 times nominal). Taps that suit the level then lie between about 0.93 and 1.87 times their nominal size over the specified levels, within their range of 2. QPSK at 0.25 times nominal takes the shift of 5, the nominal input 7, and 16QAM at 1.12 and QPSK at 1.8 times nominal 8.

A terminal's stored taps suit the level of its previous burst. Inside one octave the level can differ by up to a factor of 2, so stored taps can start the second pass at up to twice the nominal output, which the default taps never do, and 16QAM decisions then fail while the taps shrink. The rotated sum of the first pass went through the stored taps at the shift of 7, and it is 242,840 when z lies on the nominal points (1.65 times 16 times 9,216). At the jump, every feedforward and feedback tap is halved when the rotated sum reaches 344,064 (21 times 2^14, 1.42 times 242,840) shifted left by the chosen shift minus 7, that is, when the taps would start the second pass 1.42 times or more above the nominal output. Halved taps start between about 0.7 and 1.0 times it, and unhalved ones between about 0.5 and 1.42 times, while the default taps start between 0.54 and 1.08 times. No tap adapts in the first pass, so the halving takes the taps as they stand.

Data decisions are specified without error for input levels of 0.25 to 1.8 times nominal with QPSK and 0.6 to 1.12 times nominal with 16QAM, with a new carrier phase on every burst and 3 to 6 feedforward taps, through the float channel of the verification section (raised-cosine pulses with roll-off 0.35, real echo gains of 0.18 at T/2 and 0.08 at 3T/2, offsets up to 5 MHz with the NCO preset up to 15 kHz off, 25 dB of sample power to noise); other channels and levels are not specified.

Inside the equalizer the constellation unit U is 512, so the 16QAM levels are 512 and 1,536 and QPSK sits at 1,536. With the nominal input and the default taps (1.0 on feedforward tap 1) the filter output lands on these levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Rule
   * - Filter sample x
     - 11 bits
     - sample >> 5
   * - Feedforward tap in products
     - 12 bits
     - tap >> 2
   * - Feedforward tap terms
     - 24 bits
     - exact
   * - Feedforward half sums
     - 26 bits
     - exact
   * - Filter output y
     - 13 bits
     - (sum of both halves) >> 7 in the first pass, >> 5 to 8 by the level sum after it, saturated
   * - Tap k position
     - sample
     - tap k multiplies x(2n + 1 - k), so tap 1 is on time
   * - Cosine, sine
     - 11 bits
     - round(1023 cos), round(1023 sin) of (p + 0.5) 2 pi / 512, p = phase[23:15]
   * - Derotated r
     - 14 bits
     - (y (cos - j sin)) >> 10
   * - Feedback tap in look-ahead
     - 11 bits
     - tap >> 3
   * - Point products, b3 multiples
     - 14 bits
     - exact
   * - Common term
     - 16 bits
     - exact
   * - Sums, z
     - 16 bits
     - exact, no overflow is possible
   * - Error e
     - 10 bits
     - z - U d, saturated
   * - Phase detector
     - 19 bits
     - Im(z conj d) with d in levels, plus or minus 8,192 when Re(z conj d) < 0, and 0 while the loop is open
   * - Acquisition sum, angle
     - 24 bits, 16 bits
     - sum of 16 z conj(d), exact; angle 2^16 to the turn
   * - NCO phase, frequency
     - 24 bits
     - units of 2^-24 cycle, ``eq_job_freq`` << 8
   * - Taps
     - 14 bits
     - 1.0 = 4,096, saturated

Every right shift is arithmetic and rounds toward minus infinity. The sine and cosine table holds the first octant (64 entries) and is generated by ``model/equalizer.py`` into ``rtl/eq_sincos_rom.v``.

Carrier loop
~~~~~~~~~~~~

The phase detector is decision directed, Im(z conj d) with the decision in levels plus or minus 1 and 3. Beyond 90 degrees it holds plus or minus 8,192, so a large phase error gives a full step. The PI loop filter uses shift gains as in "QAM carrier recovery loop with adaptive equalizer" (section 2, loop filter, and section 5, where C1 is a right shift by 5 and C2 by 13):

- proportional = (pd << 9) >> kp_shift,
- integrator += (pd << 9) >> ki_shift, from the second pass on,
- step = frequency word << 8 + integrator + proportional, where the RTL keeps the first two in one register,
- phase += step.

With the register defaults the proportional gain is about 0.003 |d|^2 radian per radian, which gives 0.055 on the preamble and the QPSK points and 0.031 on average for 16QAM. The integral gain is 1/256 of that. A loop delay of 10 symbols allows a gain up to about 0.15.

Adaptation
~~~~~~~~~~

The taps adapt by sign-data LMS with a step of 2^-mu_shift, as in "QAM carrier recovery loop with adaptive equalizer" (section 3, where the data are reduced to their signs and the step is a power of two):

- feedback tap k: b_k -= ((e << 3) >> mu_shift) conj(sgn d(n-k)),
- feedforward tap k: w_k -= ((e_b << 3) >> mu_shift) conj(sgn x(2n+1-k)),

with sgn of each part being -1 or +1 (0 counts as +1). The shift is applied to each part of the error. Each part of a tap then moves by the sum or the difference of the two step parts with a sign, so the step's sum and difference are formed once. Each tap's selection of them, complemented where the sign is negative, is registered one stage ahead of the update, and every tap update needs a single adder per part. The feedforward taps sit before the derotation, so they use the error rotated back by the phase of its own symbol, e_b = (e (cos + j sin)) >> 6 with the cosine and sine cut to 7 bits. This back-rotation sits outside the carrier loop, and its result is registered after the shift by mu_shift. Taps of positions that fall before a pass start, and feedback taps whose decision falls before it, are not updated.

Soft bits
---------

The LLRs are computed from z(n). For QPSK the raw values are z_I and z_Q. For 16QAM, with v the in-phase or quadrature part:

- b0 (b2) = v when abs(v) <= 2U, and 2v - 2U sgn(v) beyond,
- b1 (b3) = abs(v) - 2U.

Each LLR is clamp(raw >> 4, -127, 127). A clean 16QAM symbol gives plus or minus 32 on inner-level bits, plus or minus 32 on b1 and b3, and a saturated b0 or b2 on outer levels. Clean QPSK gives plus or minus 96. The soft-bit packet (header, then eight LLRs a beat) is as given in the interface specification.

Tap store
---------

Each carrier has a ``ram_64x256`` with one word per terminal, tap k at bits [28k+27:28k] and zeros above. A flop per carrier and terminal (256 in all) marks a word as written since the core reset. The flags clear in reset, so a terminal's first burst starts from ``cfg_default_taps`` whatever the SRAM holds.

Clocks and reset
----------------

Three clock gates are used: the pipeline gate (enable ``run``, and open during reset so that the pipeline's valid flags clear) and one per row slot. Control, the soft-bit queue and the tap-store flags use ``clk`` with the synchronous ``rst_n``. ``soft_tvalid`` is low in reset.

Verification
------------

``tests/unit/equalizer/channel_check.py`` runs the model on 512-symbol bursts through two channels. The float channel places the symbols on the even samples with zeros between, filters them with a raised-cosine pulse of roll-off 0.35 sampled at half-symbol spacing over plus or minus 6 symbols, and then with 1 + 0.18 z^-1 + 0.08 z^-3, where z^-1 is half a symbol and the echo gains are real. Six random outer points on each side of the burst feed the pulse tails. Complex Gaussian noise is added 25 dB below the mean power of the burst's noise-free samples. In the level groups its signal is scaled before the noise is added and before the samples are rounded and clipped to 16 bits as at the ports, so the SNR stays at 25 dB. The bench channel is the testbench note's T/2 response with one precursor sample, with noise for 30 dB over the QPSK constellation (194 per axis). A burst passes when every data LLR has the sign of its bit, and a zero LLR counts as wrong. The NCO is preset 15 kHz off the carrier, except in the band groups, whose frequency words span the estimator's spread at +1.38 MHz (1,803 to 1,810, with 1,809 exact).

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Group
     - Channel
     - Bursts
     - Without bit errors
   * - Preset cases: 0, 1 and 5 MHz, starting phases 0.2, 1.6, 3.1 and 4.6 rad, QPSK and 16QAM with 4 feedforward taps, 16QAM with 3, 5 and 6
     - float
     - 57
     - 57
   * - Phase circle: 48 starting phases 7.5 degrees apart, at +1.38, 0, 1 and 5 MHz, QPSK and 16QAM, 3 to 6 feedforward taps
     - bench
     - 1,536
     - 1,536
   * - Phase circle, as above
     - float
     - 1,536
     - 1,536
   * - Band: 3.66, 3.68, 3.70 and 3.72 rad at +1.38 MHz, 8 noise draws each, QPSK and 16QAM, 3 to 6 feedforward taps
     - bench
     - 256
     - 256
   * - Band, as above
     - float
     - 256
     - 256
   * - Level: QPSK at 0.25 times nominal, at 0, plus or minus 1 and plus or minus 5 MHz, 3 to 6 feedforward taps, 20 starting phases 18 degrees apart for each offset and tap count, the grid turned by 4.5 degrees from one tap count to the next
     - float
     - 400
     - 400
   * - Level, as above, QPSK at 1.8 times nominal
     - float
     - 400
     - 400
   * - Level, as above, 16QAM at 0.6 times nominal
     - float
     - 400
     - 400
   * - Level, as above, 16QAM at 1.12 times nominal
     - float
     - 400
     - 400

The level groups are the ends of the specified input ranges. Their largest sample is 29,047 (QPSK at 1.8 times nominal), so none of them reaches the clip. A last group of 40 bursts runs 16QAM at 3 times nominal, outside the specified range, with two starting phases for each offset and tap count. Its samples clip at 16 bits, and 13 of its bursts have bit errors. The check fails when none of them has, because the bit check would then be blind.

The check takes about 52 s on three processes, of which the level groups take about 15 s. It prints every failing burst, one line per group and the total, and exits with an error on a bit error, an exception, a lost worker or an outside group without errors.

``tests/unit/equalizer/tb_equalizer.v`` drives jobs and a burst buffer with the 2-cycle read, and compares every soft beat and every written-back tap set with vectors from ``tests/unit/equalizer/gen_cases.py`` in ``tests/cases/equalizer/``. Each set also has ``bits.hex``, which holds the transmitted bit of every LLR. Every hard decision must equal its bit (a zero LLR counts as wrong), and in a noise-free burst every LLR must be at least 16, half of a clean inner-level LLR. A missing ``bits.hex`` line fails the set. The sets are:

- ``taps4``, 10 bursts: QPSK and 16QAM, 64 to 512 symbols, odd lengths, offsets of 1 and 5 MHz, first and second bursts of a terminal, a core reset between bursts, other ``EQ_STEP`` values and other default taps, with ``soft_tready`` high, random or mostly low.
- ``taps3`` and ``taps6``, 3 bursts each with 3 and 6 feedforward taps.
- ``acquire4`` (4 feedforward taps): two 16QAM draws of 512 symbols through the bench channel at 30 dB at +1.38 MHz from 3.66 and 3.68 rad, and a noise-free 16QAM burst of 153 symbols at +1.63 MHz from 3.758 rad with the symbols alone on the even samples.
- ``acquire6`` (6 feedforward taps): two more such draws from 3.69 and 3.68 rad, and one terminal reused noise-free through the bench channel. A 16QAM burst of 200 symbols stores its taps, then bursts of 278 symbols at -3.2 MHz and 413 symbols at +1.0 MHz start close to the phase opposite the one that the stored taps and the NCO give them.

Every acquisition burst except the one that stores the taps starts its first pass close to 180 degrees off. Bursts with an LMS step shift below 7 are compared with the model alone, because such a step makes wrong 16QAM decisions at 25 dB. In ``taps4`` this is the burst with shifts 6, 4 and 12 (128 symbols of 16QAM at 5 MHz), which has 67 wrong decisions of 256.

Three more sets take the RTL away from the nominal input level and around the carrier phase circle. Every burst in them is checked against its transmitted bits.

- ``levels4`` and ``levels6`` (4 and 6 feedforward taps), 96 bursts each through the float channel at 25 dB at the ends of the specified input levels: QPSK at 0.25 and 1.8 times nominal and 16QAM at 0.6 and 1.12 times nominal. Each level has 24 starting phases 15 degrees apart, and the grid of ``levels6`` is turned by 7.5 degrees. The offsets are 0 and plus or minus 1, 3 and 5 MHz with the NCO preset 15 kHz off, and the bursts have 128, 192 or 256 symbols. Every burst has a terminal of its own, so it starts from the default taps. The largest sample is 28,590, so none reaches the clip.
- ``phase4`` (4 feedforward taps), 112 bursts of 128 to 256 symbols through the bench channel at 30 dB: 48 starting phases 7.5 degrees apart for each modulation at +1.38, 0, 1 and 5 MHz, and two draws of each modulation at 3.66, 3.68, 3.70 and 3.72 rad at +1.38 MHz. The bursts at +1.38 MHz take the frequency words 1,803 to 1,810 in turn, and the others have the NCO preset 15 kHz off.

The generator still writes a set in which the model makes a wrong decision or a weak LLR in a checked burst, lists each such burst, and then exits with an error that names the set, so the testbench fails on it as well. In ``taps4`` this is now burst 9 (16QAM at the nominal level, 200 symbols at +5 MHz, the other default taps and step shift 7), with one wrong decision at symbol 83 (LLR -2).

Level ends in bulk
~~~~~~~~~~~~~~~~~~

A wrong decision at the level ends can be rarer than one burst in a hundred, which the sets above are too small to show. ``tests/unit/equalizer/gen_level_ends.py`` therefore draws 4,800 bursts at the ends of the specified input levels, in six pieces of 800 that each run as one simulation with one tap count.

.. list-table::
   :header-rows: 1

   * - Pieces
     - Taps
     - QPSK at 0.25
     - QPSK at 1.8
     - 16QAM at 0.6
     - 16QAM at 1.12
   * - ``ends6a``, ``ends6b``, ``ends6c``
     - 6
     - 100 each
     - 500 each
     - 100 each
     - 100 each
   * - ``ends5``, ``ends4``, ``ends3``
     - 5, 4, 3
     - 200 each
     - 200 each
     - 200 each
     - 200 each

Every burst runs with the register defaults (``EQ_STEP`` 0x0D05_0008 and the default taps) and ``soft_tready`` high, through the float channel at 25 dB. The draws are:

- offset evenly over plus or minus 5 MHz, with the NCO preset within 15 kHz of it after the frequency word is rounded,
- starting phase evenly over the circle,
- 512 symbols for two thirds of the bursts, and 64 to 511 symbols for the rest,
- a fresh terminal for half of the bursts, and for the others a terminal that has already carried a burst at the same level, so they start from its stored taps.

A terminal keeps one level. When a fresh burst finds no unused terminal, its job carries a core reset, which happens once in each piece. Of the 1,500 QPSK bursts at 1.8 times nominal with six taps, 1,002 have 512 symbols and 736 start from stored taps. The largest sample is 29,621, so none reaches the clip.

The pieces are not committed. ``run.sh`` writes them into the build folder from fixed seeds, so every run draws the same bursts, and then runs them in Verilator. A piece takes about 420,000 cycles, which at the 1,750 cycles a second that Icarus reaches on ``levels6`` would be about four minutes. On ``levels4``, ``levels6`` and ``phase4``, where ``soft_tready`` is high as well, Verilator gives the same log as Icarus line for line. The committed sets stay on Icarus, because with random ready patterns Verilator draws other stalls and job gaps.

Every piece passes on the RTL, 4,800 bursts and 4,928,602 hard decisions without a wrong one.

The end pieces keep each terminal at one level, while the specified rule holds for any sequence of levels and modulations on a terminal. Five more pieces from the same generator therefore change the level between bursts of a terminal that keeps its taps. Each has 1,152 bursts of 512 symbols, and none has a core reset.

- ``stepa3`` and ``stepa6`` (3 and 6 feedforward taps) repeat a round of one 16QAM burst at 1.12 times nominal and three at 0.7.
- ``stepb3`` and ``stepb6`` (3 and 6 feedforward taps) repeat a round of one QPSK burst at 0.25 times nominal and three 16QAM bursts at 0.8.
- ``drawn4`` (4 feedforward taps) has three terminals on each carrier, picked at random for each burst, and draws each burst's modulation and a level evenly over that modulation's specified range.

In the step pieces a carrier has one terminal at a time. It starts from the default taps, runs 12 rounds and is then replaced by an unused terminal, six terminals in all on each carrier. The carriers take turns burst by burst. The offset, the preset error and the starting phase are drawn for each burst as in the end pieces, with the register defaults and ``soft_tready`` high. Every data decision of these pieces is checked against its transmitted bit, and no miss is listed for them. Together they check 9,273,600 hard decisions, and every piece passes on the RTL.

Running the tests
~~~~~~~~~~~~~~~~~

``tests/unit/equalizer/run.sh`` runs the channel check on three processes, then the eight committed sets and the eleven pieces, up to three at a time (``EQ_WORKERS``), with its output in ``build/eq/unit`` (``EQ_OUT``). Each set prints one line with its bursts, hard decisions and wrong decisions, and a last line counts the sets that passed and failed. A set fails on any error, and also when its vectors are missing, its build fails or its log has no summary line. The script fails when the channel check or any set fails, except that ``taps4`` counts as a listed miss when its only error is burst 9's wrong decision (``ERROR job 9 beat 884: LLR 7 is -2``). The script fails when that set passes or shows any other error, so the list has to follow the design.

The channel check and eighteen sets pass, and ``taps4`` fails on its burst 9 alone, which ``run.sh`` lists as a miss (below). The sets check 14,339,016 hard decisions in 10,888 bursts, 14,202,202 of them in the pieces. The whole script took 206 s on four workers beside other jobs (commit 7cdcb8f), of which the channel check takes about 55 s, each end piece about 40 s (24 s to generate, 15 s to build) and each of the five other pieces about 55 s (37 s to generate).

Synthesis
---------

The figures come from ``scripts/unit_synth.sh`` (Yosys and ABC with the ASAP7 LVT cells at the slow corner, fanout buffering by OpenROAD ``repair_design`` on the unplaced netlist, OpenSTA at 1.25 ns) with the clock-gate cell and the tap-store SRAMs read as black boxes. Cell counts include the four SRAMs, the three clock gates and about 900 unconnected tie cells that the flow leaves behind. The slack moves by 20 to 40 ps from run to run.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - Cells
     - Worst slack (ps)
     - Longest path (ps)
   * - 3
     - 30,415
     - +371
     - 856
   * - 4
     - 33,997
     - +347
     - 879
   * - 5
     - 37,724
     - +356
     - 872
   * - 6
     - 41,188
     - +337
     - 889

At every size the longest paths are the look-ahead sums of stage 8. They sit inside the one-cycle decision feedback, from the one-hot selects of d(n-2) through the AND-OR selection, one full-adder level and a 16-bit adder, which ABC maps as a ripple chain because the path meets its 1,250 ps target. Next come the shifts by ``kp_shift`` and ``ki_shift`` in the PI filter (800 to 850 ps), whose shift amounts only change at a job start, and the feedforward partial products (780 to 830 ps). Every other register-to-register path is below about 810 ps. With all products in one cycle the longest paths were about 990 ps, and the tap products, the derotation products, the phase detector, the PI filter and the back-rotated step all lay between 910 and 945 ps.

There is no placement, no scan flop and no on-chip variation in these figures, and placement is expected to cost 100 to 200 ps.
