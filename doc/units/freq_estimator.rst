Frequency estimator
===================

The estimator (``freq_estimator``) measures the carrier offset of one burst from its 64-symbol preamble. It uses the AC-DFT method of "Carrier frequency offset estimation for burst signals at low SNR", section 2.2. The preamble is stripped, the autocorrelation lags are formed, windowed and zero-padded to 128 points, and the FFT peak is refined by interpolation. The result is the frequency word of the contract (signed 16 bits, 2^-16 cycle per symbol), and every word from -0.5 to +0.5 of the symbol rate can be produced.

The reference gives neither the window nor the interpolation formula. We use these:

- A Hann window centred on lag 0, w(m) = 0.5 (1 + cos(2 pi m / 48)) for m = -24 to 23. It is zero at lag -24, so lag 24 is never formed. The windowed lag sequence is Hermitian, which makes the spectrum real.
- A parabolic vertex through the peak bin and its two neighbours, delta = (X[k+1] - X[k-1]) / (2 (2 X[k] - X[k-1] - X[k+1])). Because the spectrum is real and centred, the neighbours have the same sign as the peak. Jacobsen's estimator assumes the alternating neighbours of a rectangular-window DFT, so it would need a sign change here. On this lobe the parabola is biased by at most 3.4 frequency-word units.

The unit takes one job at a time. ``est_job_ready`` is high while it is idle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``est_job_valid``, ``est_job_buffer[2:0]``
     - in
     - A buffer whose preamble rows 0 to 31 are written. The job is taken at valid and ready.
   * - ``est_job_ready``
     - out
     - High while no job is running.
   * - ``est_rd_req``, ``est_rd_buffer[2:0]``, ``est_rd_row[4:0]``
     - out
     - Row read request. Rows are asked in order 0 to 31. A refused request stays unchanged on the port until it is granted.
   * - ``est_rd_grant``
     - in
     - The request is served this cycle.
   * - ``est_rd_data[127:0]``
     - in
     - The row, taken exactly two cycles after the granted request.
   * - ``est_done_valid``, ``est_done_buffer[2:0]``, ``est_done_freq[15:0]``
     - out
     - One-cycle pulse with the estimate. ``est_job_ready`` rises in the same cycle.

Processing
----------

The work runs in phases. The preamble rows come first.

- **Strip.** Each row gives samples 4r and 4r+2, the on-time samples of symbols 2r and 2r+1. Each is turned back by the quadrant of its preamble symbol, z(k) = r(2k) e^(-j q pi / 2), which is a swap and negations (``preamble_rom``). A negated -32768 saturates to 32767. The pair is written as one word at address r of both FFT buffers.
- **Block scale.** The one's complement magnitudes of all 128 components are ORed. The shift s = max(0, msb - 3) brings every c >> s into -16 to 15, and each operand is taken as 2 (c >> s) + 1. The odd operands lie in -31 to 31 and carry no truncation bias.
- **Correlation.** Sweep d (0 to 11) forms lags 2d and 2d+1. Buffer A supplies X word a (samples 2a, 2a+1) and buffer B supplies Y word a+d+1 in the same cycle, and the Y word before it is held. That gives four complex products per cycle. The last step of a sweep reads Y word 32, which does not exist, so its fourth product is dropped and that slot reads Y word d+1 for the next sweep. A single priming read precedes sweep 0.
- **Normalize and window.** Lag 0 sets the shift u = msb(R(0)) - 7, so that R(0) 64 / 2^u falls into [2^13, 2^14). Each component is scaled to round(c 64 / 2^u), multiplied by the Q12 window weight and rounded. Lag m goes to lag-store word m, low half. Its conjugate, lag -m, goes to word 64 - m, high half. One multiplier serves all four components of a sweep.
- **FFT.** A constant-geometry radix-2 decimation-in-frequency FFT runs in seven passes. Word i holds points i (low half) and i+64 (high half). Butterfly i reads word i, writes y[2i] = a + b and y[2i+1] = (a - b) W^e with e = (i >> s) << s in pass s, and output n of the last pass is bin bitrev(n). Butterflies run in the order 0, 32, 1, 33 and so on, so every two cycles complete words 2j and 2j+1. Pass 0 reads the lag store and forces words 24 to 40, which hold no lag, to zero. The passes then alternate between buffer A and buffer B, and pass 6 ends in A.
- **Peak.** During pass 6 the real parts of the even and the odd outputs are searched separately, and the first maximum of each stream is kept. The odd stream wins only when it is strictly larger. We search on the real part because the spectrum is real up to rounding.
- **Interpolation.** The neighbour bins are read back from buffer A. num = X[k+1] - X[k-1] and den = 2 X[k] - X[k-1] - X[k+1], so abs(num) <= den. A restoring divider gives Q = floor(512 abs(num) / den) in ten cycles, with Q = 0 when den = 0. The offset is (Q + 1) >> 1 with the sign of num, and the frequency word is k 512 + offset, modulo 2^16.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rounding
   * - z(k)
     - 16-bit I and Q
     - saturating negation
   * - correlator operands
     - 6-bit odd, -31 to 31
     - 2 (c >> s) + 1
   * - products, lag sums
     - 12 bits, 18 bits
     - exact
   * - scaled lag
     - 16 bits, R(0) in [2^13, 2^14)
     - round half up
   * - window
     - Q12 unsigned, 13 bits, w(0) = 4096
     - (l w + 2048) >> 12
   * - FFT data
     - 16-bit I and Q, sums and differences 17 bits
     -
   * - twiddle
     - Q12, 14-bit signed, quarter-wave table of 33 entries
     - round(4096 cos)
   * - passes 0 to 3
     - outputs halved
     - (a + b + 1) >> 1, (p + 2^12) >> 13
   * - passes 4 to 6
     - unscaled
     - a + b, (p + 2^11) >> 12

Because abs(R(m)) <= R(0) and the window sums to 24, the pass outputs stay below 1.5 x 2^14 and no saturation is needed. The model asserts every range.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
   * - ``buffer_a``
     - stripped preamble (X reads), FFT passes 0, 2, 4, 6 written, 1, 3, 5 read, neighbour reads
   * - ``buffer_b``
     - stripped preamble (Y reads), FFT passes 1, 3, 5 written, 2, 4, 6 read
   * - ``lag_store``
     - windowed lags at words 0 to 23 and 41 to 63, read by pass 0

Each macro is one ``ram_128x64`` with a single port. Only the lower 64 words are used.

Timing and latency
------------------

The butterfly is five cycles deep from the read address to the output pair: the RAM read, add and subtract, twiddle products with the rounding constant, combine, and the pair register. A pass takes 64 issue cycles and 6 drain cycles. The next pass reads the buffer that the last one wrote, and the port is single, so passes do not overlap.

.. list-table:: Cycles from the job handshake to ``est_done_valid``, as ``STAGE_CYCLES`` counts them, every request granted
   :header-rows: 1

   * - Phase
     - Cycles
   * - start
     - 1
   * - preamble read (32 rows, two-cycle return)
     - 34
   * - block scale
     - 2
   * - correlation, 1 + sum over d of (32 - d)
     - 319
   * - last lags scaled and written
     - 14
   * - FFT, 7 x 70
     - 490
   * - peak merge and neighbour reads
     - 7
   * - division
     - 11
   * - output
     - 1
   * - ``est_done_valid``
     - 1
   * - total
     - 880

Each refused read request adds one cycle. Three preambles that complete together are done after about 3 x 880 = 2,640 cycles.

Clock gate and reset
--------------------

All of the unit except the job handshake (``busy``, the job buffer number and the done outputs) runs on its own ``clock_gate``. The gate is enabled by ``busy`` and also while ``rst_n`` is low, so that the synchronous resets of the gated control flops take effect. A reset at any point returns the unit to idle. Every later job starts from the same state, because the accumulators, the peak registers and the OR mask are loaded at the start of their phase.

Model and verification
----------------------

``model/estimator.py`` has ``estimate(samples)``. It reproduces the RTL's arithmetic step by step, including the peak search order. Run as a script, it also writes ``rtl/fe_twiddle_rom.v`` and ``rtl/fe_window_rom.v``.

``tests/unit/freq_estimator/run.sh`` runs three checks:

- The model must reproduce the committed vectors in ``tests/cases/freq_estimator/`` (written by ``gen_cases.py``). There are 18 preambles: offsets of about +-0.45 of the symbol rate, 0, +-1 MHz (1311), +-5 MHz (6554) and others, at Es/N0 of 0, 10 and 30 dB, at amplitudes of x0.05 to x7.5 of the nominal 4096, and an all-zero preamble.
- The Icarus testbench plays the writer's read port. About a quarter of the requests are refused, in runs. The bench cuts one job with a reset and then runs every vector, and each word must match bit for bit. It prints ``FIGURE estimator_cycles``. A second run grants every request.
- ``check_estimator.py`` runs the model on a float channel. The preamble is QPSK at 2 samples per symbol with amplitude 4096 and a random phase. There are 40 trials at each of 21 offsets (-0.45 to 0.45 in steps of 0.05, 1 MHz and 5 MHz). The check fails on an RMS error above 40 at 10 dB or above 110 at 0 dB, or on any error of more than one bin (512) at 10 dB.

.. list-table:: Model against the float channel (840 estimates each)
   :header-rows: 1

   * - Es/N0
     - RMS error
     - worst
     - beyond one bin
     - modified Cramer-Rao bound
   * - 10 dB
     - 17.7
     - 55
     - 0
     - 15.8
   * - 0 dB
     - 62.0
     - 202
     - 0
     - 49.9

At 40 dB the RMS error is 3.3, which is mostly the parabolic bias.
