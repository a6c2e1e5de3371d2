"""Carrier sample streams for the testbench: bursts through a short T/2 channel."""

import numpy as np

from preamble import preamble_symbols

SAMPLE_RATE = 100e6
SYMBOL_RATE = 50e6
PREAMBLE_SYMBOLS = 64

# Nominal on-time amplitude per axis of a QPSK symbol and of the outer 16QAM level
QPSK_LEVEL = 6144
QAM16_OUTER = 6144

# T/2 response of pulse and echo, main sample first after one precursor
DEFAULT_RESPONSE = (0.12 - 0.04j, 1.0, 0.42 + 0.06j, 0.10 - 0.08j, 0.04)

QAM16_LEVELS = {0b00: 3, 0b01: 1, 0b11: -1, 0b10: -3}


def data_symbols(rng, count, modulation):
    """Random data symbols in units of one level, and their bits in LLR order."""
    if modulation == 0:
        bits = rng.integers(0, 2, size=(count, 2))
        symbols = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
        return symbols, bits.reshape(-1).tolist()
    bits = rng.integers(0, 2, size=(count, 4))
    in_phase = [QAM16_LEVELS[(b[0] << 1) | b[1]] for b in bits]
    quadrature = [QAM16_LEVELS[(b[2] << 1) | b[3]] for b in bits]
    symbols = np.array(in_phase) + 1j * np.array(quadrature)
    return symbols, bits.reshape(-1).tolist()


def burst_signal(rng, length, modulation, freq_hz=0.0, phase=0.0, response=DEFAULT_RESPONSE):
    """Noise-free complex samples of one burst (2 * length of them, plus the channel tail).

    Returns (signal, data_bits). Sample 2k is symbol k on time.
    """
    preamble = np.array([i + 1j * q for i, q in preamble_symbols()]) * QPSK_LEVEL
    data, bits = data_symbols(rng, length - PREAMBLE_SYMBOLS, modulation)
    scale = QPSK_LEVEL if modulation == 0 else QAM16_OUTER / 3.0
    symbols = np.concatenate([preamble, data * scale])

    upsampled = np.zeros(2 * length, dtype=complex)
    upsampled[0::2] = symbols
    response = np.array(response, dtype=complex)
    shaped = np.convolve(upsampled, response)

    # one precursor sample: drop it so that sample 0 is symbol 0 on time
    precursor = 1
    signal = shaped[precursor:]
    time = np.arange(len(signal))
    rotation = np.exp(1j * (2 * np.pi * freq_hz / SAMPLE_RATE * time + phase))
    return signal * rotation, bits


class CarrierStream:
    """One carrier's samples over a link session, noise everywhere and bursts added."""

    def __init__(self, rng, frames, noise_sigma):
        self.rng = rng
        self.noise_sigma = noise_sigma
        self.signal = np.zeros(frames, dtype=complex)
        self.quiet = np.zeros(frames, dtype=bool)

    def add_burst(self, first_frame, length, modulation, freq_hz, phase, response=DEFAULT_RESPONSE):
        signal, bits = burst_signal(self.rng, length, modulation, freq_hz, phase, response)
        end = min(first_frame + len(signal), len(self.signal))
        self.signal[first_frame:end] += signal[: end - first_frame]
        return bits

    def set_quiet(self, first_frame, count):
        """Very low noise, so that many frames repeat their last octet (/F/ and /A/)."""
        self.quiet[first_frame:first_frame + count] = True

    def samples(self):
        count = len(self.signal)
        sigma = np.where(self.quiet, 0.6, self.noise_sigma)
        noise = sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))
        total = self.signal + noise
        in_phase = np.clip(np.round(total.real), -32768, 32767).astype(np.int64)
        quadrature = np.clip(np.round(total.imag), -32768, 32767).astype(np.int64)
        return list(zip(in_phase.tolist(), quadrature.tolist()))


def noise_sigma_for(snr_db):
    """Noise sigma per axis for a symbol SNR over the QPSK constellation."""
    signal_power = 2 * QPSK_LEVEL ** 2
    return float(np.sqrt(signal_power / (10 ** (snr_db / 10.0)) / 2))
