#!/usr/bin/env python3
"""Writes the estimator testbench vectors to tests/cases/freq_estimator/."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from preamble_channel import preamble_samples
from estimator import estimate

CASES = os.path.join(ROOT, "tests", "cases", "freq_estimator")

# offset in cycles per symbol, Es/N0 in dB, amplitude scale
POINTS = [
    (0.45, 10.0, 1.0),
    (-0.45, 10.0, 1.0),
    (0.4495, 0.0, 1.0),
    (-0.4495, 0.0, 1.0),
    (0.0, 10.0, 1.0),
    (0.0, 0.0, 1.0),
    (1311 / 65536, 10.0, 1.0),
    (1311 / 65536, 0.0, 1.0),
    (6554 / 65536, 10.0, 1.0),
    (6554 / 65536, 0.0, 1.0),
    (-6554 / 65536, 10.0, 1.0),
    (-1311 / 65536, 0.0, 1.0),
    (0.25, 10.0, 1.0),
    (-0.3125, 0.0, 1.0),
    (0.123, 30.0, 1.0),
    (-0.2, 10.0, 0.05),
    (0.37, 10.0, 7.5),
    (0.0, 60.0, 0.0),
]


def row_words(samples):
    """32 preamble rows as 128-bit integers, sample 4r+j at bits 32j+31..32j."""
    rows = []
    for r in range(32):
        word = 0
        for j in range(4):
            i, q = samples[4 * r + j]
            word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * j)
        rows.append(word)
    return rows


def main():
    rng = np.random.default_rng(1311)
    os.makedirs(CASES, exist_ok=True)
    rows = []
    expected = []
    notes = []
    for offset, snr_db, scale in POINTS:
        samples = preamble_samples(offset, snr_db, rng)
        samples = [(int(max(-32768, min(32767, round(i * scale)))),
                    int(max(-32768, min(32767, round(q * scale))))) for i, q in samples]
        word = estimate(samples)
        rows += row_words(samples)
        expected.append(word)
        notes.append(f"offset {offset:+.6f} cycle/symbol ({offset * 65536:+9.1f}), "
                     f"Es/N0 {snr_db:4.1f} dB, amplitude x{scale}, estimate {word:+6d}")
    with open(os.path.join(CASES, "rows.hex"), "w") as handle:
        handle.write("".join(f"{row:032x}\n" for row in rows))
    with open(os.path.join(CASES, "expected.hex"), "w") as handle:
        handle.write("".join(f"{word & 0xFFFF:04x}\n" for word in expected))
    with open(os.path.join(CASES, "cases.txt"), "w") as handle:
        handle.write("".join(f"{n:2d} {note}\n" for n, note in enumerate(notes)))
    print(f"{len(POINTS)} cases written to {os.path.relpath(CASES, ROOT)}")


if __name__ == "__main__":
    main()
