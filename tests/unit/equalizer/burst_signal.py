import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from preamble import preamble_bits  # noqa: E402

SYMBOL_RATE = 50e6
OUTER = 6144.0            # outer level per axis at the nominal input
INNER = OUTER / 3
ROLL_OFF = 0.35
PULSE_SPAN = 6            # symbols on each side of the raised-cosine pulse
ECHO = [(1, 0.18), (3, 0.08)]   # T/2 delay, real gain

LEVELS_16QAM = {(0, 0): 3, (0, 1): 1, (1, 1): -1, (1, 0): -3}


def raised_cosine(t):
    if abs(t) < 1e-9:
        return 1.0
    edge = 1.0 / (2 * ROLL_OFF)
    if abs(abs(t) - edge) < 1e-9:
        return (math.pi / 4) * np.sinc(1.0 / (2 * ROLL_OFF))
    return np.sinc(t) * math.cos(math.pi * ROLL_OFF * t) / (1 - (2 * ROLL_OFF * t) ** 2)


def burst_bits(length, modulation, rng):
    per_symbol = 4 if modulation else 2
    return rng.integers(0, 2, size=(length - 64) * per_symbol)


def burst_symbols(length, modulation, bits):
    symbols = [complex(OUTER * (1 - 2 * i), OUTER * (1 - 2 * q)) for i, q in preamble_bits()]
    if modulation:
        for k in range(0, len(bits), 4):
            i_level = LEVELS_16QAM[(bits[k], bits[k + 1])]
            q_level = LEVELS_16QAM[(bits[k + 2], bits[k + 3])]
            symbols.append(complex(INNER * i_level, INNER * q_level))
    else:
        for k in range(0, len(bits), 2):
            symbols.append(complex(OUTER * (1 - 2 * bits[k]), OUTER * (1 - 2 * bits[k + 1])))
    return np.array(symbols)


def burst_samples(symbols, offset_hz, phase, snr_db, rng, echo=ECHO, level=1.0):
    """2 samples per symbol: pulse, echo channel, carrier offset, input level, noise."""
    length = len(symbols)
    span = PULSE_SPAN
    padded = np.concatenate([rng.choice([-OUTER, OUTER], size=span) * (1 + 1j),
                             symbols,
                             rng.choice([-OUTER, OUTER], size=span) * (1 + 1j)])
    pulse = np.array([raised_cosine(m / 2.0) for m in range(-2 * span, 2 * span + 1)])
    upsampled = np.zeros(2 * len(padded), dtype=complex)
    upsampled[::2] = padded
    shaped = np.convolve(upsampled, pulse)[2 * span:2 * span + 2 * len(padded)]
    channel = np.zeros(max([d for d, _ in echo] + [0]) + 1, dtype=complex)
    channel[0] = 1.0
    for delay, gain in echo:
        channel[delay] += gain
    received = np.convolve(shaped, channel)[:len(shaped)]
    received = received[2 * span:2 * span + 2 * length]
    time = np.arange(2 * length) / (2 * SYMBOL_RATE)
    received = level * received * np.exp(1j * (2 * math.pi * offset_hz * time + phase))
    power = np.mean(np.abs(received) ** 2)
    noise = math.sqrt(power / 10 ** (snr_db / 10) / 2)
    received = received + noise * (rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received)))
    i = np.clip(np.round(received.real), -32768, 32767).astype(int)
    q = np.clip(np.round(received.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def frequency_word(offset_hz):
    return int(round(65536 * offset_hz / SYMBOL_RATE))


def hard_bits(llrs):
    return np.array([1 if value < 0 else 0 for value in llrs])
