#!/usr/bin/env python3
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))
from burst_signal import (burst_bits, burst_samples, burst_symbols,  # noqa: E402
                          frequency_word, ECHO)
import channel  # noqa: E402
import equalizer  # noqa: E402

SNR_DB = 25
LENGTH = 512
OFFSETS_HZ = [0.0, 1e6, 5e6]
PRESET_ERRORS_HZ = [-15e3, 15e3]
PHASES = [0.2, 1.6, 3.1, 4.6]
MU_SHIFT, KP_SHIFT, KI_SHIFT = 8, 5, 13

# SWEEP
BENCH_SNR_DB = 30
SWEEP_OFFSETS_HZ = [1.38e6] + OFFSETS_HZ
SWEEP_PHASES = 48
SWEEP_TAPS = (3, 4, 5, 6)
BAND_PHASES = [3.66, 3.68, 3.70, 3.72]
BAND_DRAWS = 8
# The estimator gives 1,803 to 1,810 for +1.38 MHz (1,809 exact), so the band
# bursts take their frequency word from that range.
BAND_WORD_ERRORS = [-6, -5, -4, -3, -2, -1, 0, 1]

# LEVELS
LEVEL_OFFSETS_HZ = [0.0, 1e6, -1e6, 5e6, -5e6]
LEVEL_PHASES = 20
LEVEL_TAPS = (3, 4, 5, 6)
SPECIFIED_LEVELS = [(0, 0.25), (0, 1.8), (1, 0.6), (1, 1.12)]   # modulation, times nominal
# 16QAM at 3 times nominal is outside the specified range: its samples clip at
# 16 bits and many of its bursts have bit errors. The group must show some, or
# the bit check is blind.
OUTSIDE_LEVEL = (1, 3.0)
OUTSIDE_PHASES = 2

WORKERS = 3

FLOAT_CHANNEL, BENCH_CHANNEL = "float", "bench"


def default_taps(ffe_taps):
    return [(0, 0), (4096, 0)] + [(0, 0)] * (ffe_taps - 2) + [(0, 0)] * 3


def bit_errors(llrs, bits):
    # a zero LLR carries no decision and counts as an error
    if len(llrs) != len(bits):
        return len(bits)
    wrong = 0
    for value, bit in zip(llrs, bits):
        if value == 0 or (value < 0) != (bit == 1):
            wrong += 1
    return wrong


def float_channel_burst(modulation, offset, phase, level, rng):
    bits = burst_bits(LENGTH, modulation, rng)
    samples = burst_samples(burst_symbols(LENGTH, modulation, bits), offset, phase, SNR_DB, rng, level=level)
    return samples, list(bits)


def bench_channel_burst(modulation, offset, phase, level, rng):
    if level != 1.0:
        raise ValueError("the bench channel runs at the nominal level only")
    signal, bits = channel.burst_signal(rng, LENGTH, modulation, offset, phase)
    signal = signal[:2 * LENGTH]
    sigma = channel.noise_sigma_for(BENCH_SNR_DB)
    noisy = signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    in_phase = np.clip(np.round(noisy.real), -32768, 32767).astype(int)
    quadrature = np.clip(np.round(noisy.imag), -32768, 32767).astype(int)
    return list(zip(in_phase.tolist(), quadrature.tolist())), bits


def run_case(case):
    kind, modulation, offset, word, phase, ffe_taps, seed, level = case
    rng = np.random.default_rng(seed)
    make = bench_channel_burst if kind == BENCH_CHANNEL else float_channel_burst
    samples, bits = make(modulation, offset, phase, level, rng)
    llrs, _ = equalizer.equalize(samples, LENGTH, modulation, word, default_taps(ffe_taps),
                                 MU_SHIFT, KP_SHIFT, KI_SHIFT, ffe_taps)
    return bit_errors(llrs, bits)


def preset_cases():
    cases = []
    for modulation in (1, 0):
        for offset in OFFSETS_HZ:
            for error in PRESET_ERRORS_HZ:
                for phase in PHASES:
                    cases.append((modulation, offset, error, phase, 4))
    for ffe_taps in (3, 5, 6):
        for offset in OFFSETS_HZ:
            cases.append((1, offset, PRESET_ERRORS_HZ[1], PHASES[2], ffe_taps))
    return [(FLOAT_CHANNEL, modulation, offset, frequency_word(offset + error), phase, ffe_taps, 7000 + number, 1.0)
            for number, (modulation, offset, error, phase, ffe_taps) in enumerate(cases)]


def circle_cases(kind, seed_base):
    """Starting phases 7.5 degrees apart, the preset error alternating in sign."""
    cases = []
    for modulation in (1, 0):
        for offset in SWEEP_OFFSETS_HZ:
            for ffe_taps in SWEEP_TAPS:
                for step in range(SWEEP_PHASES):
                    phase = 2 * math.pi * step / SWEEP_PHASES
                    error = PRESET_ERRORS_HZ[step % 2]
                    seed = seed_base + len(cases)
                    cases.append((kind, modulation, offset, frequency_word(offset + error), phase, ffe_taps, seed, 1.0))
    return cases


def band_cases(kind, seed_base):
    cases = []
    for modulation in (1, 0):
        for ffe_taps in SWEEP_TAPS:
            for phase in BAND_PHASES:
                for draw in range(BAND_DRAWS):
                    word = frequency_word(SWEEP_OFFSETS_HZ[0]) + BAND_WORD_ERRORS[draw]
                    seed = seed_base + len(cases)
                    cases.append((kind, modulation, SWEEP_OFFSETS_HZ[0], word, phase, ffe_taps, seed, 1.0))
    return cases


def level_cases(modulation, level, phases, seed_base):
    """The phase grid turns by a quarter step from one tap count to the next,
    and the preset error changes sign from one phase or offset to the next."""
    cases = []
    for taps_index, ffe_taps in enumerate(LEVEL_TAPS):
        for offset_index, offset in enumerate(LEVEL_OFFSETS_HZ):
            for step in range(phases):
                phase = 2 * math.pi * (step + taps_index / len(LEVEL_TAPS)) / phases
                error = PRESET_ERRORS_HZ[(step + offset_index) % 2]
                seed = seed_base + len(cases)
                cases.append((FLOAT_CHANNEL, modulation, offset, frequency_word(offset + error), phase, ffe_taps,
                              seed, level))
    return cases


def describe(case, errors):
    kind, modulation, offset, word, phase, ffe_taps, seed, level = case
    name = "16QAM" if modulation else "QPSK"
    return (f"FAIL {kind} channel {name:5} level {level:4.2f} offset {offset / 1e6:+5.2f} MHz word {word} "
            f"phase {phase:5.3f} rad taps {ffe_taps} seed {seed}: {errors} bit errors")


def level_title(modulation, level):
    name = "16QAM" if modulation else "QPSK"
    return f"{name} at {level} times nominal, float channel at {SNR_DB} dB"


def main():
    groups = [
        (f"preset cases, float channel at {SNR_DB} dB", preset_cases()),
        (f"phase circle, bench channel at {BENCH_SNR_DB} dB", circle_cases(BENCH_CHANNEL, 20000)),
        (f"phase circle, float channel at {SNR_DB} dB", circle_cases(FLOAT_CHANNEL, 30000)),
        (f"3.66 to 3.72 rad at +1.38 MHz, bench channel at {BENCH_SNR_DB} dB", band_cases(BENCH_CHANNEL, 40000)),
        (f"3.66 to 3.72 rad at +1.38 MHz, float channel at {SNR_DB} dB", band_cases(FLOAT_CHANNEL, 50000)),
    ]
    for number, (modulation, level) in enumerate(SPECIFIED_LEVELS):
        cases = level_cases(modulation, level, LEVEL_PHASES, 60000 + 1000 * number)
        groups.append((level_title(modulation, level), cases))
    outside_title = level_title(*OUTSIDE_LEVEL) + ", outside the specified range"
    outside_cases = level_cases(*OUTSIDE_LEVEL, OUTSIDE_PHASES, 65000)

    every_case = [case for _, cases in groups for case in cases]
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        results = list(pool.map(run_case, every_case + outside_cases, chunksize=8))

    failed = 0
    position = 0
    summaries = []
    for title, cases in groups:
        group_errors = results[position:position + len(cases)]
        position += len(cases)
        group_failed = 0
        for case, errors in zip(cases, group_errors):
            if errors:
                print(describe(case, errors))
                group_failed += 1
        summaries.append(f"{len(cases) - group_failed} of {len(cases)} bursts without bit errors: {title}")
        failed += group_failed

    outside_failed = sum(1 for errors in results[position:] if errors)
    if outside_failed:
        summaries.append(f"{outside_failed} of {len(outside_cases)} bursts with bit errors, as expected: "
                         f"{outside_title}")
    else:
        summaries.append(f"FAIL no burst of {len(outside_cases)} with bit errors: {outside_title}")

    for line in summaries:
        print(line)
    print(f"{len(every_case) - failed} of {len(every_case)} bursts without bit errors in all")
    return 1 if failed or not outside_failed else 0


if __name__ == "__main__":
    sys.exit(main())
