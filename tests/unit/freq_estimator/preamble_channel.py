"""Preamble channel for the estimator tests: QPSK at 2 samples per symbol, carrier offset, noise."""

import math

import numpy as np

from preamble import preamble_symbols

AMPLITUDE = 4096


def preamble_samples(offset, snr_db, rng, length=128):
    """First `length` samples of a burst; offset in cycles per symbol, SNR as Es/N0 in dB."""
    symbols = np.array([complex(i, q) for i, q in preamble_symbols()])
    phase = rng.uniform(0.0, 2.0 * math.pi)
    half_steps = np.arange(length) / 2.0
    on_time = np.repeat(symbols, 2)[:length]
    following = np.repeat(np.roll(symbols, -1), 2)[:length]
    clean = np.where(np.arange(length) % 2 == 0, on_time, 0.5 * (on_time + following))
    signal = AMPLITUDE * clean * np.exp(1j * (2.0 * math.pi * offset * half_steps + phase))
    sigma = AMPLITUDE * math.sqrt(2.0) / math.sqrt(2.0 * 10.0 ** (snr_db / 10.0))
    noise = sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    received = signal + noise
    quantize = lambda v: int(min(32767, max(-32768, math.floor(v + 0.5))))
    return [(quantize(s.real), quantize(s.imag)) for s in received]


def word_error(estimate, offset):
    """Estimate minus true offset in frequency-word units, wrapped to +-32768."""
    error = estimate - offset * 65536.0
    return (error + 32768.0) % 65536.0 - 32768.0
