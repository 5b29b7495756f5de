"""ADC front end reference model.

Run it as a script to print the figures behind the filter choice.
"""

import sys

import numpy as np

DECIMATION = 9
CIC_STAGES = 3
CIC_WIDTH = 20
OUTPUT_SHIFT = 7
SAMPLE_BITS = 12


def adc_to_signed(code, twos):
    """10-bit pad code to a signed value."""
    code = np.asarray(code, dtype=np.int64) & 0x3ff
    if twos:
        return np.where(code >= 512, code - 1024, code)
    return code - 512


def mix(x, invert):
    """fs/4 mix by sign and swap: I = x, 0, -x, 0 and Q = 0, -x, 0, x."""
    n = np.arange(len(x)) % 4
    i = np.where(n == 0, x, np.where(n == 2, -x, 0))
    q = np.where(n == 1, -x, np.where(n == 3, x, 0))
    if invert:
        q = -q
    return i, q


def wrap(value, width=CIC_WIDTH):
    """Two's-complement wrap to width bits."""
    mask = (1 << width) - 1
    value = np.asarray(value, dtype=np.int64) & mask
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


def cic(x):
    """Decimating CIC, output after input index 8, 17, 26 and so on."""
    state = np.asarray(x, dtype=np.int64)
    for _ in range(CIC_STAGES):
        state = wrap(np.cumsum(state))
    taken = state[DECIMATION - 1::DECIMATION]
    for _ in range(CIC_STAGES):
        taken = wrap(taken - np.concatenate(([0], taken[:-1])))
    return taken


def scale(value):
    """Round to 12 bits. The CIC output never exceeds 186,880, so no saturation is needed."""
    return (value + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT


def frontend(code, twos=False, invert=False):
    """One channel: ADC codes in, 12-bit I and Q samples out."""
    x = adc_to_signed(code, twos)
    i, q = mix(x, invert)
    return scale(cic(i)), scale(cic(q))


def cic_response(frequency, rate=59.04e6):
    """Magnitude of the CIC at frequency (Hz), normalized to 1 at DC."""
    f = np.asarray(frequency, dtype=float) / rate
    with np.errstate(invalid="ignore", divide="ignore"):
        h = np.abs(np.sin(np.pi * DECIMATION * f) / (DECIMATION * np.sin(np.pi * f)))
    return np.where(np.abs(f) < 1e-12, 1.0, h) ** CIC_STAGES


def report():
    """Print the alias rejection and droop figures used in the unit documentation."""
    rate = 59.04e6
    output_rate = rate / DECIMATION
    edge = 1.64e6 * 1.35 / 2
    print(f"signal edge {edge / 1e3:.1f} kHz, output rate {output_rate / 1e6:.2f} MS/s")
    print(f"droop at the band edge: {20 * np.log10(cic_response(edge)):.2f} dB")
    band = np.linspace(-edge, edge, 2001)
    worst = -1e9
    aliased = 0.0
    for k in range(1, DECIMATION):
        response = cic_response(k * output_rate + band)
        worst = max(worst, 20 * np.log10(response.max()))
        aliased += np.mean(response ** 2)
    inband = np.mean(cic_response(band) ** 2)
    print(f"worst alias attenuation over the signal band: {-worst:.1f} dB")
    print(f"white noise folded into the band, relative to the band's own: {10 * np.log10(aliased / inband):.1f} dB")
    image = cic_response(rate / 2 + band)
    print(f"fs/2 image of the real IF: attenuation {-20 * np.log10(image.max()):.1f} dB at least")
    peak = max(sum(np.convolve(np.convolve(np.ones(9), np.ones(9)), np.ones(9))[p::2]) for p in (0, 1))
    print(f"largest CIC output {512 * peak:.0f}, after the shift {(512 * peak + 64) // 128:.0f}")


if __name__ == "__main__":
    if "--report" in sys.argv:
        report()
