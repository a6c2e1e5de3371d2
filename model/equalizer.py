import math
import sys

from preamble import preamble_bits

PREAMBLE_SYMBOLS = 64
TRAINING_PASSES = 2
WRAP_SHIFT = 6            # 64 symbols of NCO advance

SAMPLE_SHIFT = 5          # input sample to 11-bit feedforward data
FFE_TAP_SHIFT = 2         # feedforward taps enter the multipliers as 12 bits
FFE_SUM_SHIFT = 7         # feedforward sum to the 13-bit output
FFE_OUT_BITS = 13
TRIG_ONE = 1023           # sine and cosine amplitude
TRIG_ADDRESS_BITS = 9     # phase bits that address the table
PHASE_BITS = 24
DEROTATION_SHIFT = 10
LEVEL = 512               # constellation unit: points at +-1 and +-3 LEVEL
DFE_TAP_SHIFT = 3         # feedback taps enter the look-ahead as 11 bits
ERROR_BITS = 10
ERROR_GAIN_SHIFT = 3
BACK_TRIG_SHIFT = 4       # back-rotation uses 7-bit sine and cosine
BACK_ROTATION_SHIFT = 6
LOOP_GAIN_SHIFT = 9
PHASE_ERROR_LIMIT = 1 << 13   # detector output beyond 90 degrees
FREQUENCY_SHIFT = PHASE_BITS - 16
TAP_BITS = 14
LLR_SHIFT = 4
LLR_MAX = 127

# INPUT LEVEL
# From the second pass on, the filter sum is shifted right by 5 to 8 instead of 7,
# as the level sum sets it. The level sum adds max + min / 2 of the axis magnitudes
# of the on-time samples of first-pass symbols 0 to 15, so it measures the input and
# not the stored taps. Taps that would start the second pass 1.42 times or more
# above the nominal output are halved at the jump. The rotated sum went through
# them at the shift of 7, and it is 242,840 when z sits on the nominal points, so
# the taps are halved when it reaches 344,064 shifted by the chosen shift minus 7.
LEVEL_SYMBOLS = 16
LEVEL_BOUNDS = (11 << 7, 22 << 7, 44 << 7)   # about 0.27, 0.54 and 1.08 times nominal
HALVING_BOUND = 21 << 14

# ACQUISITION (first pass), in enabled cycles from the first issue
ACQUIRE_SYMBOLS = 16      # first-pass symbols whose z conj(d) is summed
ANGLE_BITS = 16           # angle of the sum, 2 ** 16 to the turn
ANGLE_STEPS = 8           # vectoring steps after the quarter turn
ERROR_STAGE = 10
ACQUIRE_END = ERROR_STAGE + ACQUIRE_SYMBOLS              # quarter turn of the sum
JUMP_CYCLE = ACQUIRE_END + 1 + ANGLE_STEPS               # the NCO phase takes the angle
LOOP_CLOSE = JUMP_CYCLE - 2 + ERROR_STAGE                # first error of a symbol derotated after the jump

# stage of each step, counted in enabled cycles after the symbol's issue
STAGE_FFE_UPDATE = 14
DRAIN_CYCLES = STAGE_FFE_UPDATE


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return -1 if value < 0 else 1


def trig_table():
    """Cosine and sine of (i + 0.5) steps of 2 pi / 512 for the first octant."""
    step = 2 * math.pi / (1 << TRIG_ADDRESS_BITS)
    size = 1 << (TRIG_ADDRESS_BITS - 3)
    cosine = [int(math.floor(TRIG_ONE * math.cos((i + 0.5) * step) + 0.5)) for i in range(size)]
    sine = [int(math.floor(TRIG_ONE * math.sin((i + 0.5) * step) + 0.5)) for i in range(size)]
    return cosine, sine


COSINE, SINE = trig_table()


def trig_lookup(phase):
    """First table cycle: octant and the two table words."""
    address = phase >> (PHASE_BITS - TRIG_ADDRESS_BITS)
    octant = address >> (TRIG_ADDRESS_BITS - 3)
    index = address & ((1 << (TRIG_ADDRESS_BITS - 3)) - 1)
    if octant & 1:
        index = len(COSINE) - 1 - index
    return COSINE[index], SINE[index], octant


def trig_octant(cosine, sine, octant):
    """Second table cycle: swap and negate for the octant."""
    if octant in (1, 2, 5, 6):
        cosine, sine = sine, cosine
    cos_negative = octant in (2, 3, 4, 5)
    sin_negative = octant in (4, 5, 6, 7)
    return (-cosine if cos_negative else cosine), (-sine if sin_negative else sine)


def level_sum_shift(level_sum):
    return FFE_SUM_SHIFT - 2 + sum(1 for bound in LEVEL_BOUNDS if level_sum >= bound)


def halving(rotated, level_sum):
    """Taps too large for the chosen shift, from the rotated sum."""
    shift = level_sum_shift(level_sum) - FFE_SUM_SHIFT
    return rotated >= (HALVING_BOUND << shift if shift >= 0 else HALVING_BOUND >> -shift)


def halve(taps):
    return [(i >> 1, q >> 1) for i, q in taps]


def magnitude(sample):
    """max + min / 2 of the axis magnitudes of one filter sample."""
    larger, smaller = sorted((abs(sample[0]), abs(sample[1])), reverse=True)
    return larger + (smaller >> 1)


def level(decision):
    """Decision {i_negative, i_outer, q_negative, q_outer} to levels (I, Q)."""
    i_level = (3 if decision & 4 else 1) * (-1 if decision & 8 else 1)
    q_level = (3 if decision & 1 else 1) * (-1 if decision & 2 else 1)
    return i_level, q_level


def slice_axis(value, qam):
    negative = 1 if value < 0 else 0
    outer = 1 if (not qam or value >= 2 * LEVEL or value < -2 * LEVEL) else 0
    return negative, outer


def slice_point(point, qam):
    i_negative, i_outer = slice_axis(point[0], qam)
    q_negative, q_outer = slice_axis(point[1], qam)
    return (i_negative << 3) | (i_outer << 2) | (q_negative << 1) | q_outer


def complex_level_product(tap, decision):
    i_level, q_level = level(decision)
    return (tap[0] * i_level - tap[1] * q_level, tap[0] * q_level + tap[1] * i_level)


def tap_update(tap, error, data_sign):
    """Sign-data LMS: tap - error * conj(sign(data)), saturated."""
    i_sign, q_sign = data_sign
    real = error[0] * i_sign + error[1] * q_sign
    imag = error[1] * i_sign - error[0] * q_sign
    return (saturate(tap[0] - real, TAP_BITS), saturate(tap[1] - imag, TAP_BITS))


def arctangent_table():
    """atan(2 ** -i) in angle units, rounded."""
    return [int(math.floor((1 << ANGLE_BITS) / (2 * math.pi) * math.atan(2.0 ** -i) + 0.5))
            for i in range(ANGLE_STEPS)]


ARCTANGENT = arctangent_table()


def quarter_turn(vector):
    """Angle step 0: turn the sum by a quarter towards the positive real axis."""
    x, y = vector
    if y > 0:
        return (y, -x), 1 << (ANGLE_BITS - 2)
    return (-y, x), -(1 << (ANGLE_BITS - 2))


def vectoring_step(vector, angle, i):
    """One step of angle measurement by shift-and-add rotation."""
    x, y = vector
    if y > 0:
        return (x + (y >> i), y - (x >> i)), wrap(angle + ARCTANGENT[i], ANGLE_BITS)
    return (x - (y >> i), y + (x >> i)), wrap(angle - ARCTANGENT[i], ANGLE_BITS)


def llr_raw(z, qam):
    if not qam:
        return [z[0], z[1]]
    raw = []
    for value in z:
        if value > 2 * LEVEL:
            bit0 = 2 * value - 2 * LEVEL
        elif value < -2 * LEVEL:
            bit0 = 2 * value + 2 * LEVEL
        else:
            bit0 = value
        raw += [bit0, abs(value) - 2 * LEVEL]
    return raw


def llr_clamp(raw):
    return max(-LLR_MAX, min(LLR_MAX, raw >> LLR_SHIFT))


def symbol_sequence(length):
    """(symbol index, training, adapting) in issue order.

    The first preamble pass acquires the carrier phase: the NCO phase takes the
    angle of the first 16 symbols' z conj(d), and the proportional path then runs.
    The taps and the loop integrator adapt from the second pass on.
    """
    sequence = []
    for training_pass in range(TRAINING_PASSES):
        sequence += [(n, True, training_pass > 0) for n in range(PREAMBLE_SYMBOLS)]
    sequence += [(n, False, True) for n in range(PREAMBLE_SYMBOLS, length)]
    return sequence


def equalize(samples, length, modulation, freq_word, taps, mu_shift, kp_shift, ki_shift, ffe_taps=4):
    """Bit-exact with rtl/equalizer.v: the pipeline is stepped one enabled clock at a time,
    so the tap updates and the carrier loop see the same delays as in the RTL."""
    ffe_count = ffe_taps
    qam = modulation == 1
    preamble = preamble_bits()
    sequence = symbol_sequence(length)
    issued = len(sequence)
    # the table reads the phase in stage 3, so the step back lands as the first
    # symbol of the second pass leaves stage 2
    wrap_cycle = PREAMBLE_SYMBOLS + 2

    data = [(i >> SAMPLE_SHIFT, q >> SAMPLE_SHIFT) for i, q in samples[:2 * length]]
    ffe = [tuple(tap) for tap in taps[:ffe_count]]
    dfe = [tuple(tap) for tap in taps[ffe_count:ffe_count + 3]]
    frequency_base = wrap(freq_word << FREQUENCY_SHIFT, PHASE_BITS)

    def token(stage_issue):
        if 0 <= stage_issue < issued:
            return sequence[stage_issue]
        return None

    # PIPELINE REGISTERS
    window = [(0, 0)] * ffe_count
    products = [(0, 0, 0, 0)] * ffe_count
    terms = [(0, 0)] * ffe_count
    halves = (0, 0, 0, 0)
    ffe_out = (0, 0)
    trig_first = (0, 0, 0)
    trig = (0, 0)
    derotation_products = (0, 0, 0, 0)
    derotated = (0, 0)
    k1 = [(0, 0)] * 16
    k2 = [(0, 0)] * 16
    t3 = (0, 0)
    common = (0, 0)
    sums = [(0, 0)] * 16
    z = (0, 0)
    decision = 0
    error = (0, 0)
    phase_error = 0
    raw = [0, 0, 0, 0]
    error_step = (0, 0)
    back_products = (0, 0, 0, 0)
    llr_bytes = []
    back_step = (0, 0)
    ffe_step = (0, 0)

    # ACQUISITION STATE
    detector_sum = (0, 0)
    angle = 0
    level_sum = 0
    level_count = 0

    # LOOP STATE
    phase = 0
    integrator = 0
    step = frequency_base

    back_trig = {}
    decisions = {}
    llrs = []

    for cycle in range(issued + DRAIN_CYCLES):
        # ISSUE AND NCO
        current = token(cycle)
        if current is not None:
            n = current[0]
            older = [(0, 0)] * (ffe_count - 2) if n == 0 else window[:ffe_count - 2]
            next_window = [data[2 * n + 1], data[2 * n]] + older
        else:
            next_window = window
        next_phase = phase + step
        if cycle == wrap_cycle:
            next_phase -= frequency_base << WRAP_SHIFT
        if cycle == JUMP_CYCLE:
            next_phase += angle << (PHASE_BITS - ANGLE_BITS)
        next_phase &= (1 << PHASE_BITS) - 1

        # LEVEL SUM OF THE FIRST PASS
        at_window = token(cycle - 1)
        next_level_sum, next_level_count = level_sum, level_count
        if at_window is not None and not at_window[2] and level_count < LEVEL_SYMBOLS:
            next_level_sum = level_sum + magnitude(window[1])
            next_level_count = level_count + 1

        # FEEDFORWARD PRODUCTS
        # the RTL registers partial products here and adds them up in the next stage
        next_products = []
        for k in range(ffe_count):
            tap_i, tap_q = ffe[k][0] >> FFE_TAP_SHIFT, ffe[k][1] >> FFE_TAP_SHIFT
            x_i, x_q = window[k]
            next_products.append((tap_i * x_i, tap_q * x_q, tap_i * x_q, tap_q * x_i))

        # FEEDFORWARD TAP TERMS
        next_terms = [(p[0] - p[1], p[2] + p[3]) for p in products]

        # FEEDFORWARD HALF SUMS AND TABLE LOOKUP
        early = (ffe_count + 1) // 2
        next_halves = (sum(t[0] for t in terms[:early]), sum(t[1] for t in terms[:early]),
                       sum(t[0] for t in terms[early:]), sum(t[1] for t in terms[early:]))
        next_trig_first = trig_lookup(phase)

        # OCTANT
        next_trig = trig_octant(*trig_first)

        # FEEDFORWARD SUM
        at_sum = token(cycle - 4)
        sum_shift = FFE_SUM_SHIFT
        if at_sum is not None and at_sum[2]:
            sum_shift = level_sum_shift(level_sum)
        real = (halves[0] + halves[2]) >> sum_shift
        imag = (halves[1] + halves[3]) >> sum_shift
        next_ffe_out = (saturate(real, FFE_OUT_BITS), saturate(imag, FFE_OUT_BITS))

        # DEROTATION
        y_i, y_q = ffe_out
        cosine, sine = trig
        next_derotation_products = (y_i * cosine, y_q * sine, y_q * cosine, y_i * sine)
        if token(cycle - 5) is not None:
            back_trig[cycle - 5] = (cosine >> BACK_TRIG_SHIFT, sine >> BACK_TRIG_SHIFT)
        p = derotation_products
        next_derotated = ((p[0] + p[1]) >> DEROTATION_SHIFT, (p[2] - p[3]) >> DEROTATION_SHIFT)

        # LOOK-AHEAD COEFFICIENTS
        t1 = (dfe[0][0] >> DFE_TAP_SHIFT, dfe[0][1] >> DFE_TAP_SHIFT)
        t2 = (dfe[1][0] >> DFE_TAP_SHIFT, dfe[1][1] >> DFE_TAP_SHIFT)
        to_common = token(cycle - 6)
        to_sums = token(cycle - 7)
        n_common = to_common[0] if to_common else 0
        n_sums = to_sums[0] if to_sums else 0
        next_t3 = (dfe[2][0] >> DFE_TAP_SHIFT, dfe[2][1] >> DFE_TAP_SHIFT) if n_common >= 3 else (0, 0)
        next_k1 = [complex_level_product(t1, a) if n_sums >= 1 else (0, 0) for a in range(16)]
        next_k2 = [complex_level_product(t2, a) if n_sums >= 2 else (0, 0) for a in range(16)]

        # LOOK-AHEAD COMMON TERM AND SUMS
        b3 = complex_level_product(t3, decision)
        next_common = (derotated[0] + b3[0], derotated[1] + b3[1])
        b2 = k2[decision]
        partial = (common[0] + b2[0], common[1] + b2[1])
        next_sums = [(partial[0] + k1[a][0], partial[1] + k1[a][1]) for a in range(16)]

        # SLICER
        at_slicer = token(cycle - 9)
        next_z = sums[decision]
        if at_slicer is not None and at_slicer[1]:
            i_bit, q_bit = preamble[at_slicer[0]]
            next_decision = (i_bit << 3) | 4 | (q_bit << 1) | 1
        elif at_slicer is not None:
            next_decision = slice_point(next_z, qam)
        else:
            next_decision = 0
        if at_slicer is not None:
            decisions[cycle - 9] = next_decision

        # ERROR AND PHASE DETECTOR
        at_error = token(cycle - 10)
        i_level, q_level = level(decision)
        full_error = (z[0] - LEVEL * i_level, z[1] - LEVEL * q_level)
        next_error = (saturate(full_error[0], ERROR_BITS), saturate(full_error[1], ERROR_BITS))
        quadrature = z[1] * i_level - z[0] * q_level
        in_phase = z[0] * i_level + z[1] * q_level
        next_phase_error = quadrature
        if in_phase < 0:
            next_phase_error = -PHASE_ERROR_LIMIT if next_phase_error < 0 else PHASE_ERROR_LIMIT
        if at_error is None or cycle < LOOP_CLOSE:
            next_phase_error = 0

        # ACQUISITION: SUM, QUARTER TURN AND VECTORING STEPS
        next_detector_sum, next_angle = detector_sum, angle
        if ERROR_STAGE <= cycle < ACQUIRE_END:
            next_detector_sum = (detector_sum[0] + in_phase, detector_sum[1] + quadrature)
        elif cycle == ACQUIRE_END:
            next_detector_sum, next_angle = quarter_turn(detector_sum)
        elif ACQUIRE_END < cycle < JUMP_CYCLE:
            next_detector_sum, next_angle = vectoring_step(detector_sum, angle, cycle - ACQUIRE_END - 1)
        next_raw = llr_raw(z, qam)

        # LOOP FILTER, ERROR STEP AND BACK-ROTATION PRODUCTS
        at_filter = token(cycle - 11)
        integrating = at_filter is not None and at_filter[2]
        gained = phase_error << LOOP_GAIN_SHIFT
        proportional = gained >> kp_shift
        increment = gained >> ki_shift
        next_integrator = wrap(integrator + (increment if integrating else 0), PHASE_BITS)
        next_step = wrap(frequency_base + integrator + proportional, PHASE_BITS)
        next_error_step = ((error[0] << ERROR_GAIN_SHIFT) >> mu_shift,
                           (error[1] << ERROR_GAIN_SHIFT) >> mu_shift)
        back_cos, back_sin = back_trig.get(cycle - 11, (0, 0))
        next_back_products = (error[0] * back_cos, error[1] * back_sin,
                              error[0] * back_sin, error[1] * back_cos)
        next_llr_bytes = [llr_clamp(value) for value in raw] if (at_filter and not at_filter[1]) else []

        # FEEDBACK TAP UPDATE AND BACK-ROTATED STEP
        at_dfe = token(cycle - 12)
        next_dfe = list(dfe)
        if at_dfe is not None and at_dfe[2]:
            for k in range(1, 4):
                if at_dfe[0] >= k:
                    i_level, q_level = level(decisions[cycle - 12 - k])
                    next_dfe[k - 1] = tap_update(dfe[k - 1], error_step, (sign(i_level), sign(q_level)))
        p = back_products
        back_error = ((p[0] - p[1]) >> BACK_ROTATION_SHIFT, (p[2] + p[3]) >> BACK_ROTATION_SHIFT)
        next_back_step = ((back_error[0] << ERROR_GAIN_SHIFT) >> mu_shift,
                          (back_error[1] << ERROR_GAIN_SHIFT) >> mu_shift)
        llrs += llr_bytes

        # FEEDFORWARD TAP STEP
        next_ffe_step = back_step

        # FEEDFORWARD TAP UPDATE
        at_ffe = token(cycle - 14)
        next_ffe = list(ffe)
        if at_ffe is not None and at_ffe[2]:
            n = at_ffe[0]
            for k in range(ffe_count):
                if k <= 2 * n + 1:
                    x_i, x_q = data[2 * n + 1 - k]
                    next_ffe[k] = tap_update(ffe[k], ffe_step, (sign(x_i), sign(x_q)))

        # TAP HALVING AT THE JUMP
        if cycle == JUMP_CYCLE and halving(detector_sum[0], level_sum):
            next_ffe = halve(next_ffe)
            next_dfe = halve(next_dfe)

        # CLOCK EDGE
        window = next_window
        phase = next_phase
        products = next_products
        terms = next_terms
        halves = next_halves
        trig_first = next_trig_first
        ffe_out = next_ffe_out
        trig = next_trig
        derotation_products = next_derotation_products
        derotated = next_derotated
        k1, k2, t3 = next_k1, next_k2, next_t3
        common, sums = next_common, next_sums
        z = next_z
        decision = next_decision
        error = next_error
        phase_error = next_phase_error
        detector_sum, angle = next_detector_sum, next_angle
        level_sum, level_count = next_level_sum, next_level_count
        raw = next_raw
        integrator, step = next_integrator, next_step
        error_step = next_error_step
        back_products = next_back_products
        llr_bytes = next_llr_bytes
        dfe = next_dfe
        back_step = next_back_step
        ffe_step = next_ffe_step
        ffe = next_ffe

    return llrs, ffe + dfe


def write_rom(path):
    lines = [
        "// First-octant cosine and sine table, generated by model/equalizer.py; do not edit.",
        "module eq_sincos_rom (",
        "    input  wire [5:0] index,",
        "    output reg  [9:0] cosine,",
        "    output reg  [9:0] sine",
        ");",
        "",
        "    always @(*) begin",
        "        case (index)",
    ]
    for index, (cosine, sine) in enumerate(zip(COSINE, SINE)):
        lines.append(f"            6'd{index}: {{cosine, sine}} = {{10'd{cosine}, 10'd{sine}}};")
    lines += [
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    write_rom(sys.argv[1] if len(sys.argv) > 1 else "rtl/eq_sincos_rom.v")
