"""Test signal generator for the front end and the demodulators."""

import numpy as np

ADC_RATE = 59.04e6
SYMBOL_RATE = 1.64e6
SAMPLES_PER_SYMBOL = 36
ROLL_OFF = 0.35
ADC_FULL_SCALE = 511


def root_raised_cosine(t, roll_off=ROLL_OFF):
    """Unit-energy root-raised-cosine pulse at times t in symbols."""
    t = np.asarray(t, dtype=float)
    b = roll_off
    out = np.empty_like(t)
    near_zero = np.abs(t) < 1e-9
    near_pole = np.abs(np.abs(t) - 1.0 / (4.0 * b)) < 1e-9
    regular = ~(near_zero | near_pole)
    tr = t[regular]
    out[regular] = (np.sin(np.pi * tr * (1 - b)) + 4 * b * tr * np.cos(np.pi * tr * (1 + b))) / (
        np.pi * tr * (1 - (4 * b * tr) ** 2))
    out[near_zero] = 1 - b + 4 * b / np.pi
    out[near_pole] = b / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * b))
                                       + (1 - 2 / np.pi) * np.cos(np.pi / (4 * b)))
    return out


def qpsk_symbols(count, rng):
    """Random QPSK symbols (+-1 +- j) and their bits (bit 0 -> +1)."""
    bits = rng.integers(0, 2, size=(count, 2))
    symbols = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
    return symbols, bits


def baseband(symbols, count, rate, timing_ppm=0.0, timing_offset=0.0, span=10):
    """Complex pulse train sampled at rate, symbol rate offset by timing_ppm."""
    symbol_period = 1.0 / (SYMBOL_RATE * (1 + timing_ppm * 1e-6))
    times = np.arange(count) / rate
    position = times / symbol_period - timing_offset
    out = np.zeros(count, dtype=complex)
    center = np.floor(position).astype(int)
    for k in range(-span, span + 1):
        index = center + k
        valid = (index >= 0) & (index < len(symbols))
        pulse = root_raised_cosine(position[valid] - index[valid])
        out[valid] += symbols[index[valid]] * pulse
    return out


def adc_channel(symbols, count, rng, level_dbfs=-10.0, es_n0_db=10.0, frequency_offset=0.0,
                timing_ppm=0.0, timing_offset=0.0, phase=0.0, invert=False, twos=False,
                blockage=None):
    """Real 10-bit ADC codes of the IF signal at fs/4 with noise.

    blockage is a (first, last) pair of ADC sample indices where the signal is absent.
    Es/N0 is referred to the complex baseband after an ideal fs/4 mix.
    """
    envelope = baseband(symbols, count, ADC_RATE, timing_ppm, timing_offset)
    if blockage is not None:
        envelope[blockage[0]:blockage[1]] = 0
    mean_power = np.mean(np.abs(baseband(symbols[:400], 400 * SAMPLES_PER_SYMBOL, ADC_RATE)[40 * 36:]) ** 2)
    signal_power = ADC_FULL_SCALE ** 2 * 10 ** (level_dbfs / 10)
    envelope *= np.sqrt(signal_power / mean_power)
    if invert:
        envelope = np.conj(envelope)
    n = np.arange(count)
    carrier = 2 * np.pi * (0.25 + (-frequency_offset if invert else frequency_offset) / ADC_RATE) * n + phase
    signal = np.real(envelope * np.exp(1j * carrier))
    noise_variance = 9.0 * signal_power / 10 ** (es_n0_db / 10)
    signal = signal + rng.normal(0.0, np.sqrt(noise_variance), count)
    code = np.clip(np.round(signal), -512, 511).astype(np.int64)
    if twos:
        return code & 0x3ff
    return code + 512


def baseband_samples(symbols, count, rng, amplitude=300.0, es_n0_db=10.0, frequency_offset=0.0,
                     timing_ppm=0.0, timing_offset=0.0, phase=0.0, blockage=None):
    """Complex 12-bit samples at four samples a symbol, bypassing the front end.

    The noise is white over the 6.56 MHz band, and amplitude is the RMS of each
    component of the pulse train before noise.
    """
    rate = ADC_RATE / 9
    envelope = baseband(symbols, count, rate, timing_ppm, timing_offset)
    envelope *= amplitude / np.sqrt(np.mean(np.abs(envelope[200:]) ** 2) / 2)
    if blockage is not None:
        envelope[blockage[0]:blockage[1]] = 0
    n = np.arange(count)
    envelope *= np.exp(1j * (2 * np.pi * frequency_offset / rate * n + phase))
    # Es = 2 * amplitude**2 * 4 samples, N0 = per-component variance * 2
    sigma = np.sqrt(4 * amplitude ** 2 / 10 ** (es_n0_db / 10))
    envelope += rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)
    i = np.clip(np.round(envelope.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(envelope.imag), -2048, 2047).astype(np.int64)
    return i, q
