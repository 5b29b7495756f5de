#!/usr/bin/env python3
"""Generate the front-end unit test vectors from the reference model."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import adc_frontend  # noqa: E402
import channel  # noqa: E402

SAMPLES = 36 * 600


def write_case(name, code_a, code_b, twos, invert_a, invert_b):
    a_i, a_q = adc_frontend.frontend(code_a, twos, invert_a)
    b_i, b_q = adc_frontend.frontend(code_b, twos, invert_b)
    path = os.path.join(HERE, name + ".txt")
    with open(path, "w") as out:
        out.write(f"{int(twos)} {int(invert_a)} {int(invert_b)} {len(code_a)} {len(a_i)}\n")
        for a, b in zip(code_a, code_b):
            out.write(f"{a & 0x3ff:03x} {b & 0x3ff:03x}\n")
        for values in zip(a_i, a_q, b_i, b_q):
            out.write(" ".join(f"{v & 0xfff:03x}" for v in values) + "\n")
    print(f"wrote {path}: {len(code_a)} inputs, {len(a_i)} outputs")


def main():
    rng = np.random.default_rng(2024)
    symbols, _ = channel.qpsk_symbols(SAMPLES // 36 + 20, rng)

    # offset binary, loud A with +20 kHz, quiet B with -20 kHz
    code_a = channel.adc_channel(symbols, SAMPLES, rng, level_dbfs=-3, es_n0_db=12, frequency_offset=20e3)
    code_b = channel.adc_channel(symbols, SAMPLES, rng, level_dbfs=-20, es_n0_db=8, frequency_offset=-20e3)
    write_case("case_0", code_a, code_b, False, False, False)

    # two's complement with A spectrally inverted
    code_a = channel.adc_channel(symbols, SAMPLES, rng, level_dbfs=-6, es_n0_db=10, invert=True, twos=True)
    code_b = channel.adc_channel(symbols, SAMPLES, rng, level_dbfs=-10, es_n0_db=10, twos=True)
    write_case("case_1", code_a, code_b, True, True, False)

    # extremes: random full-range codes on A, the largest-output pattern on B
    code_a = rng.integers(0, 1024, SAMPLES)
    pattern = np.array([1023, 0, 0, 1023])
    code_b = np.tile(pattern, SAMPLES // 4)
    write_case("case_2", code_a, code_b, False, True, True)


if __name__ == "__main__":
    main()
