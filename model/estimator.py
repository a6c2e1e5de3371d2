"""Bit-exact model of the frequency estimator (AC-DFT on the burst preamble).

Run as a script, it writes the twiddle and window tables of the RTL:
    python3 model/estimator.py rtl
"""

import math
import os
import sys

from preamble import preamble_bits

SYMBOLS = 64                 # preamble symbols used
LAGS = 24                    # lags 0..23 are formed; lag -24 has zero weight
FFT_SIZE = 128
PASSES = 7
SCALED_PASSES = 4            # passes 0..3 halve their outputs
OPERAND_BITS = 4             # magnitudes below 2^4, so samples lie in -16..15 before 2q+1
LAG_TOP_BIT = 13             # lag 0 is normalized into [2^13, 2^14)
LAG_LIFT = 6                 # lag 0 is at least 128, so six bits of left shift cover it
WINDOW_ONE = 4096            # window weights are Q12
TWIDDLE_ONE = 4096           # twiddles are Q12
QUOTIENT_BITS = 10           # floor(512 |num| / den) in 0..512


# TABLES

def window_table():
    """Hann weights for lags 0..23, 0.5 (1 + cos(2 pi m / 48)), Q12, rounded."""
    return [int(math.floor(WINDOW_ONE * 0.5 * (1.0 + math.cos(2.0 * math.pi * m / 48.0)) + 0.5))
            for m in range(LAGS)]


def cosine_table():
    """Quarter-wave cosine, round(4096 cos(2 pi n / 128)) for n = 0..32."""
    return [int(math.floor(TWIDDLE_ONE * math.cos(2.0 * math.pi * n / FFT_SIZE) + 0.5))
            for n in range(33)]


WINDOW = window_table()
COSINE = cosine_table()


def twiddle(exponent):
    """W^e = exp(-j 2 pi e / 128) for e = 0..63 as (re, im) Q12 integers."""
    if exponent < 32:
        return COSINE[exponent], -COSINE[32 - exponent]
    f = exponent - 32
    return -COSINE[32 - f], -COSINE[f]


# HELPERS

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


def negate16(value):
    return 32767 if value == -32768 else -value


def magnitude(value):
    """One's complement magnitude, as the RTL forms it (v or ~v)."""
    return value if value >= 0 else -value - 1


def bit_reverse7(n):
    return int(format(n, "07b")[::-1], 2)


# STAGES

def strip_preamble(samples):
    """z(k) = r(2k) rotated back by the preamble symbol's quadrant."""
    z = []
    for k, (i_bit, q_bit) in enumerate(preamble_bits()):
        i, q = samples[2 * k]
        i = check_range(i, 16)
        q = check_range(q, 16)
        if (i_bit, q_bit) == (0, 0):
            z.append((i, q))
        elif (i_bit, q_bit) == (1, 0):
            z.append((q, negate16(i)))
        elif (i_bit, q_bit) == (1, 1):
            z.append((negate16(i), negate16(q)))
        else:
            z.append((negate16(q), i))
    return z


def block_scale(z):
    """Shift that brings every component into -16..15, and the odd 6-bit operands."""
    mask = 0
    for re, im in z:
        mask |= magnitude(re) | magnitude(im)
    shift = max(0, mask.bit_length() - OPERAND_BITS)
    operands = [(2 * (re >> shift) + 1, 2 * (im >> shift) + 1) for re, im in z]
    return shift, operands


def product(y, x):
    """y conj(x)."""
    return y[0] * x[0] + y[1] * x[1], y[1] * x[0] - y[0] * x[1]


def autocorrelation(o):
    """Lags 0..23 as the MAC sweeps form them: lags 2d and 2d+1 in sweep d."""
    lags = []
    for d in range(LAGS // 2):
        even = [0, 0]
        odd = [0, 0]
        for a in range(32 - d):
            x0, x1 = o[2 * a], o[2 * a + 1]
            y0, y1 = o[2 * a + 2 * d], o[2 * a + 2 * d + 1]
            terms = [(even, product(y0, x0)), (even, product(y1, x1)), (odd, product(y1, x0))]
            if a < 31 - d:
                terms.append((odd, product(o[2 * a + 2 * d + 2], x1)))
            for accumulator, (re, im) in terms:
                accumulator[0] += re
                accumulator[1] += im
        lags.append(tuple(check_range(v, 18) for v in even))
        lags.append(tuple(check_range(v, 18) for v in odd))
    return lags


def normalize_and_window(lags):
    """Scale every lag by the power of two that puts lag 0 into [2^13, 2^14), then window."""
    shift = lags[0][0].bit_length() - 1 - (LAG_TOP_BIT - LAG_LIFT)
    assert 0 <= shift <= 9
    half = (1 << (shift - 1)) if shift else 0
    out = []
    for m, (re, im) in enumerate(lags):
        parts = []
        for c in (re, im):
            level = check_range(((c << LAG_LIFT) + half) >> shift, 16)
            parts.append(check_range((level * WINDOW[m] + 2048) >> 12, 16))
        out.append(tuple(parts))
    return out


def fft_input(windowed):
    """128 points: lag m at m, lag -m = conj(lag m) at 128 - m, zeros elsewhere."""
    x = [(0, 0)] * FFT_SIZE
    for m, (re, im) in enumerate(windowed):
        x[m] = (re, im)
        if m:
            x[FFT_SIZE - m] = (re, -im)
    return x


def butterfly_order():
    return [(n >> 1) + 32 * (n & 1) for n in range(64)]


def fft(x):
    """Constant-geometry radix-2 DIF; returns the last pass outputs y[n] = X[bitrev(n)]."""
    y = list(x)
    for s in range(PASSES):
        scaled = s < SCALED_PASSES
        out = [None] * FFT_SIZE
        for i in butterfly_order():
            a, b = y[i], y[i + 64]
            sum_re = check_range(a[0] + b[0], 17)
            sum_im = check_range(a[1] + b[1], 17)
            diff_re = check_range(a[0] - b[0], 17)
            diff_im = check_range(a[1] - b[1], 17)
            w_re, w_im = twiddle((i >> s) << s)
            p_re = diff_re * w_re - diff_im * w_im
            p_im = diff_re * w_im + diff_im * w_re
            if scaled:
                y0 = ((sum_re + 1) >> 1, (sum_im + 1) >> 1)
                y1 = ((p_re + (1 << 12)) >> 13, (p_im + (1 << 12)) >> 13)
            else:
                y0 = (sum_re, sum_im)
                y1 = ((p_re + (1 << 11)) >> 12, (p_im + (1 << 11)) >> 12)
            out[2 * i] = tuple(check_range(v, 16) for v in y0)
            out[2 * i + 1] = tuple(check_range(v, 16) for v in y1)
        y = out
    return y


def find_peak(y):
    """Largest real part; even and odd output streams are searched apart, then merged."""
    best = {}
    for stream in (0, 1):
        value, position = -32768, stream
        for i in butterfly_order():
            n = 2 * i + stream
            if y[n][0] > value:
                value, position = y[n][0], n
        best[stream] = (value, position)
    if best[1][0] > best[0][0]:
        return best[1]
    return best[0]


def divide(numerator, denominator):
    """floor(512 numerator / denominator) by restoring division, 0 when denominator is 0."""
    if denominator == 0:
        return 0
    remainder = numerator
    quotient = 0
    for step in range(QUOTIENT_BITS):
        if step:
            remainder <<= 1
        bit = 1 if remainder >= denominator else 0
        if bit:
            remainder -= denominator
        quotient = (quotient << 1) | bit
    return quotient


def interpolate(y, position):
    """Parabolic vertex through the peak bin and its neighbours, in 1/512 bin."""
    peak_bin = bit_reverse7(position)
    centre = y[position][0]
    below = y[bit_reverse7((peak_bin - 1) % FFT_SIZE)][0]
    above = y[bit_reverse7((peak_bin + 1) % FFT_SIZE)][0]
    numerator = above - below
    denominator = 2 * centre - below - above
    assert 0 <= abs(numerator) <= denominator or denominator == 0
    quotient = divide(abs(numerator), denominator)
    offset = (quotient + 1) >> 1
    if numerator < 0:
        offset = -offset
    return peak_bin, offset


def estimate(samples):
    """Frequency word (signed 16 bits, 2^-16 cycle per symbol) from the first 128 samples."""
    z = strip_preamble(samples)
    _, operands = block_scale(z)
    lags = autocorrelation(operands)
    y = fft(fft_input(normalize_and_window(lags)))
    _, position = find_peak(y)
    peak_bin, offset = interpolate(y, position)
    return wrap(peak_bin * 512 + offset, 16)


# RTL TABLES

def write_tables(directory):
    lines = [
        "// Twiddle quarter-wave table, generated by model/estimator.py; do not edit.",
        "module fe_twiddle_rom (",
        "    input  wire [5:0]  index,",
        "    output reg  [12:0] value",
        ");",
        "",
        "    always @(*) begin",
        "        case (index)",
    ]
    for n, value in enumerate(COSINE):
        lines.append(f"            6'd{n}: value = 13'd{value};")
    lines += [
        "            default: value = 13'd0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(directory, "fe_twiddle_rom.v"), "w") as handle:
        handle.write("\n".join(lines))

    lines = [
        "// Hann lag window, generated by model/estimator.py; do not edit.",
        "module fe_window_rom (",
        "    input  wire [4:0]  lag,",
        "    output reg  [12:0] weight",
        ");",
        "",
        "    always @(*) begin",
        "        case (lag)",
    ]
    for m, value in enumerate(WINDOW):
        lines.append(f"            5'd{m}: weight = 13'd{value};")
    lines += [
        "            default: weight = 13'd0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(directory, "fe_window_rom.v"), "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    write_tables(sys.argv[1] if len(sys.argv) > 1 else "rtl")
