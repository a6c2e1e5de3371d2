#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))
from burst_signal import (burst_bits, burst_samples, burst_symbols,  # noqa: E402
                          frequency_word, ECHO)
import equalizer  # noqa: E402

SNR_DB = 25
LENGTH = 512
OFFSETS_HZ = [0.0, 1e6, 5e6]
PRESET_ERRORS_HZ = [-15e3, 15e3]
PHASES = [0.2, 1.6, 3.1, 4.6]
MU_SHIFT, KP_SHIFT, KI_SHIFT = 8, 5, 13


def default_taps(ffe_taps):
    return [(0, 0), (4096, 0)] + [(0, 0)] * (ffe_taps - 2) + [(0, 0)] * 3


def bit_errors(llrs, bits):
    # a zero LLR carries no decision and counts as an error
    wrong = 0
    for value, bit in zip(llrs, bits):
        if value == 0 or (value < 0) != (bit == 1):
            wrong += 1
    return wrong


def run_case(modulation, offset, error, phase, ffe_taps, seed):
    rng = np.random.default_rng(seed)
    bits = burst_bits(LENGTH, modulation, rng)
    samples = burst_samples(burst_symbols(LENGTH, modulation, bits), offset, phase, SNR_DB, rng)
    llrs, _ = equalizer.equalize(samples, LENGTH, modulation, frequency_word(offset + error),
                                 default_taps(ffe_taps), MU_SHIFT, KP_SHIFT, KI_SHIFT, ffe_taps)
    if len(llrs) != len(bits):
        return len(bits)
    return bit_errors(llrs, bits)


def main():
    cases = []
    for modulation in (1, 0):
        for offset in OFFSETS_HZ:
            for error in PRESET_ERRORS_HZ:
                for phase in PHASES:
                    cases.append((modulation, offset, error, phase, 4))
    for ffe_taps in (3, 5, 6):
        for offset in OFFSETS_HZ:
            cases.append((1, offset, PRESET_ERRORS_HZ[1], PHASES[2], ffe_taps))

    failed = 0
    for number, (modulation, offset, error, phase, ffe_taps) in enumerate(cases):
        errors = run_case(modulation, offset, error, phase, ffe_taps, 7000 + number)
        name = "16QAM" if modulation else "QPSK"
        status = "ok" if errors == 0 else "FAIL"
        print(f"{status:4} {name:5} offset {offset / 1e6:3.0f} MHz preset error {error / 1e3:+4.0f} kHz "
              f"phase {phase:3.1f} rad taps {ffe_taps}: {errors} bit errors")
        failed += errors != 0
    print(f"{len(cases) - failed} of {len(cases)} bursts without bit errors at {SNR_DB} dB")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
