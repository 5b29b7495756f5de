#!/usr/bin/env python3
"""Generate the demodulator unit test vectors from the reference model."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import adc_frontend  # noqa: E402
import channel  # noqa: E402
import demodulator  # noqa: E402
from receiver import TimedDemodulator  # noqa: E402


def write_case(name, i, q, gaps=(), **settings):
    """Run the model and write inputs, sample gaps, expected symbols and final status.

    A gap is written as the index of the sample that it precedes. Each symbol carries the mu of its on-time
    strobe.
    """
    model = TimedDemodulator(**settings)
    start = 0
    for index in list(gaps) + [len(i)]:
        model.run(i[start:index], q[start:index])
        if index < len(i):
            model.interrupt()
        start = index
    symbols = list(model.symbols)
    frequency = (model.frequency >> 8) & 0xffff
    snr_status = (model.gap << 15) | (model.fade << 14) | (model.ratio << 4) | model.code
    gain = model.gain
    registers = [settings.get("control", demodulator.CONTROL_DEFAULT),
                 settings.get("carrier_gain", demodulator.CARRIER_GAIN_DEFAULT),
                 settings.get("timing_gain", demodulator.TIMING_GAIN_DEFAULT),
                 settings.get("agc_target", demodulator.AGC_TARGET_DEFAULT)]
    path = os.path.join(HERE, name + ".txt")
    with open(path, "w") as out:
        out.write(" ".join(f"{v:04x}" for v in registers))
        out.write(f" {len(i)} {len(symbols)} {gain:04x} {frequency:04x} {snr_status:04x} {len(gaps)}\n")
        for index in gaps:
            out.write(f"{index}\n")
        for a, b in zip(i, q):
            out.write(f"{int(a) & 0xfff:03x} {int(b) & 0xfff:03x}\n")
        for (s_i, s_q, code, carrier, timing), phase in zip(symbols, model.symbol_phases):
            out.write(f"{s_i & 0x3f:02x} {s_q & 0x3f:02x} {code:x} {carrier} {timing} {phase:02x}\n")
    locked = sum(1 for s in symbols if s[3] and s[4])
    print(f"wrote {path}: {len(i)} samples, {len(symbols)} symbols, {locked} locked")
    return model


def fade_symbols(model):
    """Symbols at which carrier lock falls while timing lock stays."""
    records = model.symbols
    return [n for n in range(1, len(records)) if records[n - 1][3] and not records[n][3] and records[n][4]]


def through_frontend(symbols, count, rng, **channel_settings):
    codes = channel.adc_channel(symbols, count * 9, rng, **channel_settings)
    return adc_frontend.frontend(codes)


def through_frontend_blocked(symbols, count, rng, blockages, **channel_settings):
    """Front end samples with the signal removed over several stretches of ADC samples.

    Each stretch comes from its own channel run from the same generator state, so the
    noise is the same in all runs.
    """
    state = rng.bit_generator.state
    codes = None
    for first, last in blockages:
        rng.bit_generator.state = state
        blocked = channel.adc_channel(symbols, count * 9, rng, blockage=(first, last), **channel_settings)
        if codes is None:
            codes = blocked
        codes[first:last] = blocked[first:last]
    return adc_frontend.frontend(codes)


def main():
    rng = np.random.default_rng(7)

    # defaults, 8 dB, +20 kHz, -200 ppm, through the front end
    symbols, _ = channel.qpsk_symbols(1700, rng)
    i, q = through_frontend(symbols, 6400, rng, level_dbfs=-12, es_n0_db=8, frequency_offset=20e3,
                            timing_ppm=-200, timing_offset=0.4, phase=1.0)
    write_case("case_0", i, q)

    # wide loops only, slower AGC, other target, loud 14 dB signal at -20 kHz, +200 ppm
    symbols, _ = channel.qpsk_symbols(1300, rng)
    i, q = through_frontend(symbols, 4800, rng, level_dbfs=-3, es_n0_db=14, frequency_offset=-20e3,
                            timing_ppm=200, timing_offset=0.8, phase=2.0)
    write_case("case_1", i, q, control=0x0028, agc_target=700)

    # lock, blockage of 1,200 symbols, return of the signal
    symbols, _ = channel.qpsk_symbols(3000, rng)
    i, q = channel.baseband_samples(symbols, 12000, rng, amplitude=200, es_n0_db=10, frequency_offset=12e3,
                                    timing_ppm=150, timing_offset=0.1, blockage=(3200, 8000))
    write_case("case_2", i, q)

    # full-scale random samples, AGC held, hold disabled
    i = rng.integers(-2048, 2048, 1600)
    q = rng.integers(-2048, 2048, 1600)
    write_case("case_3", i, q, control=0x0051, carrier_gain=0xf0f0, timing_gain=0x0f0f, agc_target=4095)

    # two blockages with noise at 8 dB through the front end; the first start is moved until
    # the fade falls on the last symbol of a window, so the window end meets a fade
    symbols, _ = channel.qpsk_symbols(3200, rng)
    state = rng.bit_generator.state
    for first in range(1280, 1560, 2):
        rng.bit_generator.state = state
        blockage = ((first * 36, (first + 300) * 36), ((first + 1050) * 36, (first + 1450) * 36))
        i, q = through_frontend_blocked(symbols, 12000, rng, blockage, level_dbfs=-10, es_n0_db=8,
                                        frequency_offset=-9e3, timing_ppm=120, timing_offset=0.6, phase=0.3)
        model = demodulator.Demodulator()
        model.run(i[:-1], q[:-1])
        fades = fade_symbols(model)
        if fades and fades[0] % demodulator.WINDOW == demodulator.WINDOW - 1:
            break
    model = write_case("case_4", i, q)
    print(f"  carrier lock falls without timing lock at symbols {fade_symbols(model)}, blockages from {first}")

    # sample gaps at 10 dB: 37 samples lost in the first (a front-end reset), none in the second
    symbols, _ = channel.qpsk_symbols(3600, rng)
    i, q = channel.baseband_samples(symbols, 14000, rng, amplitude=250, es_n0_db=10, frequency_offset=-7e3,
                                    timing_ppm=100, timing_offset=0.7, phase=0.4)
    first, lost = 4402, 37
    i = np.concatenate((i[:first], i[first + lost:]))
    q = np.concatenate((q[:first], q[first + lost:]))
    model = write_case("case_5", i, q, gaps=(first, 9603))
    drops = [n for n in range(1, len(model.symbols)) if model.symbols[n - 1][3] and not model.symbols[n][3]]
    print(f"  carrier lock falls at symbols {drops}, locked again at symbols "
          f"{[n for n in range(1, len(model.symbols)) if model.symbols[n][3] and not model.symbols[n - 1][3]]}")


if __name__ == "__main__":
    main()
