"""Satellite transmitter model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402

UW_I = 0xC3406A1A
UW_Q = 0xEEC4E799
UW_LENGTH = 32
GENERATOR_X = 0o171
GENERATOR_Y = 0o133


def frame_bytes(frame_length):
    return (frame_length - UW_LENGTH) * 3 // 16


def check_frame_length(frame_length):
    if not 288 <= frame_length <= 32752 or (frame_length - UW_LENGTH) % 16:
        raise ValueError(f"frame length {frame_length}: must lie in 288..32,752 with N - 32 a multiple of 16")


def unique_word():
    """UW symbols as +-1 levels, most significant bit first, bit 1 sent as -1."""
    levels = []
    for n in range(UW_LENGTH):
        bit_i = (UW_I >> (31 - n)) & 1
        bit_q = (UW_Q >> (31 - n)) & 1
        levels.append(complex(1 - 2 * bit_i, 1 - 2 * bit_q))
    return np.array(levels)


class Encoder:
    """K = 7 rate 1/2 encoder that runs on across frames."""

    def __init__(self):
        self.history = 0     # bit k holds the input delayed by k + 1 steps

    def output(self, generator, register):
        # the generator's most significant bit taps the newest input
        total = 0
        for delay in range(7):
            if (generator >> (6 - delay)) & 1:
                total ^= (register >> delay) & 1
        return total

    def encode(self, bits):
        x, y = [], []
        for bit in bits:
            register = (self.history << 1) | int(bit)
            x.append(self.output(GENERATOR_X, register))
            y.append(self.output(GENERATOR_Y, register))
            self.history = register & 0x3F
        return x, y


def puncture(x, y):
    """X1 Y1 Y2 X3 per three steps, as two symbols of (I bit, Q bit)."""
    pairs = []
    for k in range(0, len(x), 3):
        pairs.append((x[k], y[k]))
        pairs.append((y[k + 1], x[k + 2]))
    return pairs


class Transmitter:
    """Frames of random bytes, coded, punctured and mapped to QPSK levels."""

    def __init__(self, frame_length, seed):
        check_frame_length(frame_length)
        self.frame_length = frame_length
        self.rng = np.random.default_rng(seed)
        self.encoder = Encoder()
        self.data = []

    def frame(self):
        payload = self.rng.integers(0, 256, frame_bytes(self.frame_length), dtype=np.int64)
        self.data.append(payload)
        bits = np.unpackbits(payload.astype(np.uint8))
        x, y = self.encoder.encode(bits)
        coded = np.array(puncture(x, y))
        levels = (1 - 2 * coded[:, 0]) + 1j * (1 - 2 * coded[:, 1])
        return np.concatenate((unique_word(), levels))

    def frames(self, count):
        return np.concatenate([self.frame() for _ in range(count)])

    def byte_stream(self):
        return np.concatenate(self.data) if self.data else np.zeros(0, dtype=np.int64)


class Satellite:
    """What one tuner channel sees of the transmitted symbols."""

    def __init__(self, delay=0, level_dbfs=-10.0, es_n0_db=10.0, frequency_offset=0.0, timing_ppm=0.0,
                 timing_offset=0.0, phase=0.0, blockage=None, silent_blockage=False):
        self.delay = delay
        self.level_dbfs = level_dbfs
        self.es_n0_db = es_n0_db
        self.frequency_offset = frequency_offset
        self.timing_ppm = timing_ppm
        self.timing_offset = timing_offset
        self.phase = phase
        self.blockage = blockage              # (first, last) symbol times at the receiver
        self.silent_blockage = silent_blockage

    def adc_codes(self, transmitted, total_delay, rng):
        """10-bit offset-binary ADC codes; symbols before and after the transmission are random."""
        count = len(transmitted) + total_delay
        before, _ = channel.qpsk_symbols(self.delay, rng)
        after, _ = channel.qpsk_symbols(total_delay - self.delay, rng)
        symbols = np.concatenate((before, transmitted, after))
        samples = count * channel.SAMPLES_PER_SYMBOL
        window = None
        if self.blockage is not None:
            window = tuple(v * channel.SAMPLES_PER_SYMBOL for v in self.blockage)
        codes = channel.adc_channel(symbols, samples, rng, level_dbfs=self.level_dbfs, es_n0_db=self.es_n0_db,
                                    frequency_offset=self.frequency_offset, timing_ppm=self.timing_ppm,
                                    timing_offset=self.timing_offset,
                                    phase=self.phase, blockage=window)
        # a silent tuner delivers mid-scale codes, so the noise goes too
        if window is not None and self.silent_blockage:
            codes[window[0]:window[1]] = 512
        return codes
