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


def words(i, q):
    return [int(((b & 0xFFFF) << 16) | (a & 0xFFFF)) for a, b in zip(i, q)]


def uniform(seed, length, limit):
    """Samples with I and Q drawn uniformly from -limit to limit - 1."""
    rng = np.random.default_rng(seed)
    return words(rng.integers(-limit, limit, length), rng.integers(-limit, limit, length))


def with_sum(seed, length, total, limit):
    """Random samples within +-limit whose complex sum is exactly total."""
    rng = np.random.default_rng(seed)
    parts = []
    for target in total:
        values = rng.integers(-limit // 2, limit // 2, length)
        values += (target - int(values.sum())) // length
        remainder = target - int(values.sum())
        values[:abs(remainder)] += 1 if remainder > 0 else -1
        assert int(values.sum()) == target and np.all(np.abs(values) < limit)
        parts.append(values)
    return words(*parts)


def square_level(z):
    """The square term's real and imaginary sums ahead of their rounding shift."""
    return ((z[0] * z[0] - z[1] * z[1]) >> 14, (2 * z[0] * z[1]) >> 14)


def square_boundaries():
    """Samples z whose square sums sit at the limits of the 16-bit rounding.

    Each sum is the first value that saturates (65535 or -65538), the last one
    that does not (65534 or -65537), that threshold with one of its lower 16
    bits inverted, or a higher power of two, so that every bit of the
    saturation tests decides a result.
    """
    near_above = [65535 - (1 << b) for b in range(16)] + [65535, 65536]
    near_below = [-65537 - (1 << b) for b in range(16)] + [-65537, -65538]
    samples = []

    # real part: z = (a, b) with a near full scale and a small b
    for target in near_above:
        for a in range(-32768, 32768):
            room = a * a - (target << 14)
            if room < 0:
                continue
            b = int(np.sqrt(room))
            while b * b > room:
                b -= 1
            if 0 <= b < 4096 and square_level((a, b))[0] == target:
                samples.append((a, b))
                break
        else:
            raise AssertionError(f"no sample gives a square real sum of {target}")

    # imaginary part: z = (a, b) with a * b near target * 2**13
    for target in near_above + [131072] + near_below:
        for a in range(-32768, -16383):
            b = -((-(target << 13)) // a) if target > 0 else (target << 13) // a
            for candidate in (b - 1, b, b + 1):
                if -32768 <= candidate < 32768 and square_level((a, candidate))[1] == target:
                    samples.append((a, candidate))
                    break
            else:
                continue
            break
        else:
            raise AssertionError(f"no sample gives a square imaginary sum of {target}")
    return words([z[0] for z in samples], [z[1] for z in samples])
