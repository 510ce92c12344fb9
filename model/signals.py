"""Seeded stimulus for the model and the testbench.

An uplink multicarrier signal passes a PA with memory. The feedback receiver
captures the PA output through its own short response, which gives the
observation stream. The RX stream carries the PA output's second or third
harmonic, shifted to the receive carrier, delayed and coupled with memory,
plus noise and a wanted signal. Both streams are quantized to 16-bit I and Q.
"""

import numpy as np

SCALE = 32768
PA_TERMS = (
    (1.0, -0.05 + 0.02j, -0.15 - 0.05j),
    (0.08 - 0.05j, 0.01, 0.03j),
    (0.02j, 0.0, 0.01),
)
FEEDBACK_RECEIVER = (1.0, 0.2 - 0.1j, -0.05 + 0.04j)
COUPLING = (1.0, 0.25 + 0.15j, -0.08j)
NCO2_FREQ = 0x097F62B7
NCO3_FREQ = 0x1E3C05A1


def normalized(signal, rms):
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def multicarrier(rng, length, bandwidth, rms, offset=0.0, crest=None):
    band = np.zeros(length, bool)
    half = int(bandwidth * length / 2)
    band[np.r_[1:half + 1, length - half:length]] = True
    spectrum = np.zeros(length, complex)
    spectrum[band] = rng.choice([-1.0, 1.0], half * 2) + 1j * rng.choice([-1.0, 1.0], half * 2)
    signal = normalized(np.fft.ifft(spectrum), 1.0)

    # clip and refilter to the crest factor of an SC-FDMA uplink
    if crest is not None:
        for _ in range(4):
            envelope = np.maximum(np.abs(signal), 1e-12)
            signal = signal * np.minimum(1.0, crest / envelope)
            signal = normalized(np.fft.ifft(np.fft.fft(signal) * band), 1.0)

    signal = signal * np.exp(2j * np.pi * offset * np.arange(length))
    return normalized(signal, rms)


def filtered(signal, taps):
    result = np.zeros_like(signal)
    for k, tap in enumerate(taps):
        result += tap * np.roll(signal, k)
    return result


def power_amplifier(signal):
    result = np.zeros_like(signal)
    for m, (linear, even, odd) in enumerate(PA_TERMS):
        delayed_input = np.roll(signal, m)
        envelope = np.abs(delayed_input)
        result += delayed_input * (linear + even * envelope + odd * envelope ** 2)
    return result


def fractional_delay(signal, delay):
    frequency = np.fft.fftfreq(signal.size)
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequency * delay))


def noise(rng, length, dbfs):
    rms = 10 ** (dbfs / 20)
    return rms * (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)


def quantize(signal):
    i = np.clip(np.round(signal.real * SCALE), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(signal.imag * SCALE), -32768, 32767).astype(np.int64)
    return [int(((b & 0xFFFF) << 16) | (a & 0xFFFF)) for a, b in zip(i, q)]


def rotation(frequency_word, length):
    return np.exp(2j * np.pi * frequency_word / 2 ** 32 * np.arange(length))


class Scenario:
    """Streams for one run: observation, RX, and the training reference."""

    def __init__(self, seed, length, delay=40.3125, square=0.5, cube=0.0, phase=0.7,
                 rms=0.22, noise_dbfs=-70.0, wanted_dbfs=-40.0, receiver=FEEDBACK_RECEIVER):
        rng = np.random.default_rng(seed)
        uplink = multicarrier(rng, length, 0.1, 0.35, crest=2.2)
        flat = normalized(power_amplifier(uplink), rms)

        self.reference = quantize(flat)
        self.obs = quantize(filtered(flat, receiver) + noise(rng, length, -80.0))

        aligned = fractional_delay(flat, delay)
        harmonic = square * aligned ** 2 * rotation(NCO2_FREQ, length)
        harmonic += cube * aligned ** 3 * rotation(NCO3_FREQ, length)
        harmonic = np.exp(1j * phase) * filtered(harmonic, COUPLING)
        background = noise(rng, length, noise_dbfs)
        if wanted_dbfs is not None:
            background += multicarrier(rng, length, 0.15, 10 ** (wanted_dbfs / 20), offset=0.2)

        self.harmonic = harmonic * SCALE
        self.background = background * SCALE
        self.rx = quantize(harmonic + background)


def fullscale(seed, length):
    """Observation and RX streams of full-scale samples.

    The observation repeats +FS, +FS, -FS, -FS on I and on Q, so that a
    fraction of 32 meets the pattern -FS, +FS, +FS, -FS and the cubic
    overshoots by a quarter. The second half is random full-scale samples.
    """
    rng = np.random.default_rng(seed)
    pattern = np.array([32767, 32767, -32768, -32768])
    half = length // 2
    i = np.resize(pattern, half)
    q = np.resize(np.roll(pattern, 1), half)
    levels = np.array([32767, -32768])
    i = np.r_[i, rng.choice(levels, length - half)]
    q = np.r_[q, rng.choice(levels, length - half)]
    obs = [int(((b & 0xFFFF) << 16) | (a & 0xFFFF)) for a, b in zip(i, q)]
    rx_i = rng.choice(levels, length)
    rx_q = rng.choice(levels, length)
    rx = [int(((b & 0xFFFF) << 16) | (a & 0xFFFF)) for a, b in zip(rx_i, rx_q)]
    return obs, rx
