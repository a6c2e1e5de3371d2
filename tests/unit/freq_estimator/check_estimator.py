#!/usr/bin/env python3
"""Statistical check of model/estimator.py against a float channel."""

import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from preamble_channel import preamble_samples, word_error
from estimator import estimate

TRIALS = 40
BIN = 512
OFFSETS = [k / 20.0 for k in range(-9, 10)] + [1311 / 65536.0, 6554 / 65536.0]

# RMS limits in frequency-word units, about twice the modified Cramer-Rao bound plus interpolation bias
LIMITS = {10.0: 40.0, 0.0: 110.0}


def mcrb(snr_db, symbols=64):
    return 65536.0 * math.sqrt(3.0 / (2.0 * math.pi ** 2 * symbols ** 3 * 10.0 ** (snr_db / 10.0)))


def main():
    rng = np.random.default_rng(20150605)
    failed = False
    for snr_db, limit in LIMITS.items():
        errors = []
        for offset in OFFSETS:
            for _ in range(TRIALS):
                errors.append(word_error(estimate(preamble_samples(offset, snr_db, rng)), offset))
        errors = np.array(errors)
        rms = math.sqrt(np.mean(errors ** 2))
        worst = np.max(np.abs(errors))
        outliers = int(np.sum(np.abs(errors) > BIN))
        print(f"SNR {snr_db:4.1f} dB: {len(errors)} estimates, RMS error {rms:6.1f}, "
              f"worst {worst:7.1f}, beyond one bin {outliers}, MCRB {mcrb(snr_db):5.1f}")
        if rms > limit:
            print(f"FAIL: RMS error {rms:.1f} above {limit}")
            failed = True
        if snr_db >= 10.0 and outliers:
            print("FAIL: estimate off by more than one bin at 10 dB")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
