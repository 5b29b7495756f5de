"""Demodulator reference model, bit-accurate to rtl/demodulator.sv.

The model processes the samples of one stream in the order of the hardware
schedule. Run it as a script for the figures in the unit documentation.
"""

import argparse

import numpy as np

# matched filter: first half of the symmetric taps, center last
MATCHED_TAPS = (4, 7, 6, -2, -15, -23, -12, 21, 68, 110, 127)
MATCHED_LENGTH = 2 * len(MATCHED_TAPS) - 1
MATCHED_AMPLITUDE = 127
LINE_DROP = 3
MATCHED_SHIFT = 4
MATCHED_LIMIT = 8191


def matched_round():
    """Rounding constant, which also takes out the mean of the bits dropped at the delay line."""
    tap_sum = 2 * sum(MATCHED_TAPS) - MATCHED_TAPS[-1]
    bias = tap_sum * ((1 << LINE_DROP) - 1) / (1 << (LINE_DROP + 1))
    return (1 << (MATCHED_SHIFT - 1)) + int(round(bias))

# AGC
AGC_SHIFT = 10
GAIN_MIN = 2048
GAIN_MAX = 65535
GAIN_RESET = 8192
SAMPLE_LIMIT = 2047

# timing recovery
NCO_BITS = 20
NCO_HALF = 1 << (NCO_BITS - 1)
TIMING_LIMIT = 1 << 14
INTEGRAL_LIMIT = 1 << 16
TED_SHIFT = 4

# carrier loop
PHASE_BITS = 16
FREQUENCY_LIMIT = 1300 << 12
TABLE_AMPLITUDE = 511

# lock detectors and SNR estimate
WINDOW = 256
HOLD_WINDOWS = 1 << 14
CARRIER_LOCK_RATIO = 320
CARRIER_UNLOCK_RATIO = 360
# timing lock below 29/32 and loss above 15/16 of the on-time magnitude
# ratio thresholds for codes 2..15 (Es/N0 of 1..14 dB), from calibrate()
SNR_THRESHOLDS = (381, 366, 349, 328, 303, 279, 252, 227, 204, 182, 163, 145, 130, 116)

# fade detector: top 12 bits of the AGC gain against their average over 2^6 symbols,
# a fade when the gain exceeds 1.5 times (3.5 dB) the average
FADE_SHIFT = 6
FADE_REFERENCE_RESET = (GAIN_RESET >> 4) << FADE_SHIFT

# sample gap: core cycles without a sample that drop carrier lock
GAP_CYCLES = 64

# register defaults
CONTROL_DEFAULT = 0x0007
CARRIER_GAIN_DEFAULT = 0x2370
TIMING_GAIN_DEFAULT = 0x6352
AGC_TARGET_DEFAULT = 760


def saturate(value, limit):
    return limit if value > limit else (-limit if value < -limit else value)


def sign_of(value):
    return 1 if value >= 0 else -1


def magnitude(i, q):
    """max + min / 2 approximation of |i + jq|."""
    a = abs(i)
    b = abs(q)
    return (a + (b >> 1)) if a >= b else (b + (a >> 1))


def phase_table():
    angle = 2 * np.pi * np.arange(256) / 256
    cosine = [int(v) for v in np.round(TABLE_AMPLITUDE * np.cos(angle))]
    sine = [int(v) for v in np.round(TABLE_AMPLITUDE * np.sin(angle))]
    return cosine, sine


COSINE, SINE = phase_table()


def matched_filter(i, q):
    """Vectorized matched filter: integer convolution, rounding and saturation."""
    taps = np.array(MATCHED_TAPS[:-1] + (MATCHED_TAPS[-1],) + MATCHED_TAPS[-2::-1], dtype=np.int64)
    out = []
    for component in (i, q):
        line = np.asarray(component, dtype=np.int64) >> LINE_DROP
        full = np.convolve(line, taps)[:len(component)]
        rounded = (full + matched_round()) >> MATCHED_SHIFT
        out.append(np.clip(rounded, -MATCHED_LIMIT, MATCHED_LIMIT))
    return out


class Demodulator:
    """One demodulator. Feed samples with run(); outputs are lists of symbol records."""

    def __init__(self, control=CONTROL_DEFAULT, carrier_gain=CARRIER_GAIN_DEFAULT,
                 timing_gain=TIMING_GAIN_DEFAULT, agc_target=AGC_TARGET_DEFAULT):
        self.agc_step = control & 0xf
        self.agc_hold = (control >> 4) & 1
        self.wide_only = (control >> 5) & 1
        self.no_hold = (control >> 6) & 1
        self.carrier_gain = carrier_gain
        self.timing_gain = timing_gain
        self.agc_target = agc_target & 0xfff
        # matched filter delay line
        self.tail_i = np.zeros(MATCHED_LENGTH - 1, dtype=np.int64)
        self.tail_q = np.zeros(MATCHED_LENGTH - 1, dtype=np.int64)
        # AGC
        self.gain = GAIN_RESET
        # timing recovery
        self.history = [(0, 0)] * 4
        self.nco = 0
        self.control_word = NCO_HALF
        self.timing_integral = 0
        self.strobe_toggle = 0
        self.middle = (0, 0)
        self.previous = (0, 0)
        self.sum_on_time = 0
        self.sum_middle = 0
        # carrier loop
        self.phase = 0
        self.frequency = 0
        self.memory = 0
        self.hold_count = 0
        self.reference = FADE_REFERENCE_RESET
        self.fade = 0
        self.faded = 0
        self.gap = 0
        self.gap_pending = 0
        self.started = False
        self.waiting = (0, 0)
        self.sum_total = 0
        self.sum_difference = 0
        # shared symbol counter and lock state
        self.symbol_count = 0
        self.carrier_lock = 0
        self.timing_lock = 0
        self.ratio = 1023
        self.code = 0
        self.symbols = []
        self.rotated = []

    # AGC, once a sample
    def agc(self, mf_i, mf_q):
        multiplier = self.gain >> 4
        y_i = saturate((mf_i * multiplier) >> AGC_SHIFT, SAMPLE_LIMIT)
        y_q = saturate((mf_q * multiplier) >> AGC_SHIFT, SAMPLE_LIMIT)
        if not self.agc_hold:
            step = self.gain >> self.agc_step
            if magnitude(y_i, y_q) > self.agc_target:
                self.gain = max(GAIN_MIN, self.gain - step)
            else:
                self.gain = min(GAIN_MAX, self.gain + step)
        return y_i, y_q

    # piecewise-parabolic interpolator, alpha = 1/2
    @staticmethod
    def interpolate(history, mu, component):
        x3, x2, x1, x0 = (h[component] for h in history)  # x(m+2), x(m+1), x(m), x(m-1)
        v1 = -x0 - x1 + 3 * x2 - x3
        v2 = x0 - x1 - x2 + x3
        t = v1 + ((v2 * mu) >> 8)
        return saturate(x1 + ((t * mu) >> 9), SAMPLE_LIMIT)

    def timing_gains(self):
        shift = 8 if (self.timing_lock and not self.wide_only) else 0
        field = self.timing_gain >> shift
        return field & 0xf, (field >> 4) & 0xf

    def carrier_gains(self):
        shift = 8 if (self.carrier_lock and self.timing_lock and not self.wide_only) else 0
        field = self.carrier_gain >> shift
        return field & 0xf, (field >> 4) & 0xf

    # timing recovery, once a sample and twice a symbol
    def timing(self, y):
        self.history = [y] + self.history[:3]
        old = self.nco
        difference = old - self.control_word
        self.nco = difference % (1 << NCO_BITS)
        if difference >= 0:
            return
        mu = min(255, old >> (NCO_BITS - 9))
        point = (self.interpolate(self.history, mu, 0), self.interpolate(self.history, mu, 1))
        self.strobe_toggle ^= 1
        if self.strobe_toggle:
            self.middle = point
            self.sum_middle += magnitude(*point)
            return
        error = (self.middle[0] * (point[0] - self.previous[0])
                 + self.middle[1] * (point[1] - self.previous[1])) >> TED_SHIFT
        self.previous = point
        self.sum_on_time += magnitude(*point)
        proportional, integral = self.timing_gains()
        if not self.held():
            self.timing_integral = saturate(self.timing_integral + (error >> integral), INTEGRAL_LIMIT)
        self.control_word = NCO_HALF + saturate((self.timing_integral >> 6) + (error >> proportional), TIMING_LIMIT)
        self.carrier(point)

    # loop integrators hold while a locked signal is lost
    def held(self):
        return self.memory and (not self.timing_lock or self.fade or self.gap)

    def interrupt(self):
        """No sample for more than GAP_CYCLES core cycles; ignored before the first sample."""
        if self.started:
            self.gap_pending = 1

    # fade detector, once a symbol before the symbol's lock flags are sent
    def fade_detect(self):
        level = self.gain >> 4
        reference = self.reference >> FADE_SHIFT
        if self.carrier_lock and level > reference + (reference >> 1):
            self.carrier_lock = 0
            self.fade = 1
            self.faded = 1
        if self.gap_pending:
            self.gap_pending = 0
            self.carrier_lock = 0
            self.gap = 1
            self.faded = 1
        self.reference += level - reference

    # carrier loop, once a symbol
    def carrier(self, point):
        window_hold = self.held()
        self.fade_detect()
        index = ((self.phase + 128) >> 8) & 0xff
        cosine = COSINE[index]
        sine = SINE[index]
        r_i = saturate((point[0] * cosine + point[1] * sine + 256) >> 9, SAMPLE_LIMIT)
        r_q = saturate((point[1] * cosine - point[0] * sine + 256) >> 9, SAMPLE_LIMIT)
        symbol = (saturate((r_i + 16) >> 5, 31), saturate((r_q + 16) >> 5, 31))
        self.rotated.append((r_i, r_q))
        locked = self.carrier_lock and self.timing_lock
        self.symbols.append((symbol[0], symbol[1], self.code if locked else 0,
                             self.carrier_lock, self.timing_lock))
        error = sign_of(r_i) * r_q - sign_of(r_q) * r_i
        proportional, integral = self.carrier_gains()
        if not self.held():
            self.frequency = saturate(self.frequency + (error << integral), FREQUENCY_LIMIT)
        self.phase = (self.phase + (self.frequency >> 12) + (error >> proportional)) % (1 << PHASE_BITS)
        self.sum_total += abs(r_i) + abs(r_q)
        self.sum_difference += abs(abs(r_i) - abs(r_q))
        self.symbol_count = (self.symbol_count + 1) % WINDOW
        if self.symbol_count == 0:
            self.hold_update(window_hold)
            self.window_end()

    # the hold state changes only at window ends, so the hold is counted in windows
    def hold_update(self, hold):
        if hold:
            self.hold_count = (self.hold_count + 1) % HOLD_WINDOWS
            if self.hold_count == 0:
                self.memory = 0
        else:
            self.hold_count = 0

    def window_end(self):
        total = self.sum_total
        self.ratio = min(1023, (self.sum_difference << 10) // total) if total else 1023
        carrier = self.carrier_lock
        if carrier and self.ratio > CARRIER_UNLOCK_RATIO:
            carrier = 0
        elif not carrier and self.ratio < CARRIER_LOCK_RATIO and not self.faded:
            carrier = 1
            self.fade = 0
            self.gap = 0
        self.faded = 0
        # the RTL keeps only the weighted difference of the two sums, with the weights of its lock state
        timing = self.timing_lock
        if timing and self.sum_middle * 16 > self.sum_on_time * 15:
            timing = 0
        elif not timing and self.sum_middle * 32 < self.sum_on_time * 29:
            timing = 1
        self.carrier_lock = carrier
        self.timing_lock = timing
        if carrier and timing and not self.no_hold:
            self.memory = 1
        self.code = 1 + sum(1 for threshold in SNR_THRESHOLDS if self.ratio <= threshold)
        self.sum_total = 0
        self.sum_difference = 0
        self.sum_on_time = 0
        self.sum_middle = 0

    def run(self, i, q):
        """Process a block of samples; blocks may follow one another. The timing stage of the
        last sample waits for the next sample, so an interrupt() between two blocks lands where
        the RTL takes a sample gap."""
        i = np.concatenate((self.tail_i, np.asarray(i, dtype=np.int64)))
        q = np.concatenate((self.tail_q, np.asarray(q, dtype=np.int64)))
        self.tail_i = i[-(MATCHED_LENGTH - 1):]
        self.tail_q = q[-(MATCHED_LENGTH - 1):]
        mf_i, mf_q = matched_filter(i, q)
        mf_i = mf_i[MATCHED_LENGTH - 1:]
        mf_q = mf_q[MATCHED_LENGTH - 1:]
        # the timing stage takes the previous sample's AGC output, as in the RTL schedule
        for a, b in zip(mf_i.tolist(), mf_q.tolist()):
            if self.started:
                self.timing(self.waiting)
            self.waiting = self.agc(a, b)
            self.started = True
        return self.symbols


# figures for the unit documentation

def design_taps(taps=None, compensate=True, stop_weight=10.0, amplitude=None):
    """Least-squares root-raised-cosine taps, optionally divided by the CIC droop."""
    import adc_frontend
    taps = taps or MATCHED_LENGTH
    amplitude = amplitude or MATCHED_AMPLITUDE
    half = taps // 2
    frequency = np.linspace(0, 0.5, 4001)
    per_symbol = np.abs(frequency * 4)
    low, high = 0.325, 0.675
    desired = np.where(per_symbol <= low, 1.0, np.where(
        per_symbol >= high, 0.0, np.sqrt(0.5 * (1 + np.cos(np.pi / 0.35 * (per_symbol - low))))))
    if compensate:
        desired = desired / np.maximum(adc_frontend.cic_response(frequency * 6.56e6), 1e-3)
        desired *= per_symbol < high
    weight = np.where(per_symbol > high + 0.05, stop_weight, 1.0)
    basis = np.column_stack([np.ones_like(frequency)]
                            + [2 * np.cos(2 * np.pi * frequency * k) for k in range(1, half + 1)])
    solution = np.linalg.lstsq(basis * np.sqrt(weight)[:, None], desired * np.sqrt(weight), rcond=None)[0]
    full = np.concatenate([solution[:0:-1], solution])
    return np.round(full / full.max() * amplitude).astype(int)


def pulse_mer(taps, through_cic=True):
    """Signal to intersymbol interference at the best sampling instant, in dB."""
    import channel
    t = np.arange(-16 * 36, 16 * 36 + 1) / 36
    pulse = channel.root_raised_cosine(t)
    if through_cic:
        pulse = np.convolve(pulse, np.convolve(np.convolve(np.ones(9), np.ones(9)), np.ones(9)) / 729)
    upsampled = np.zeros(len(taps) * 9 - 8)
    upsampled[::9] = taps
    total = np.convolve(pulse, upsampled)
    peak = np.argmax(np.abs(total))
    spaced = total[peak % 36::36]
    k = np.argmax(np.abs(spaced))
    return 10 * np.log10(spaced[k] ** 2 / (np.sum(spaced ** 2) - spaced[k] ** 2))


class Recorder(Demodulator):
    """Demodulator that keeps the lock metrics of every window."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.windows = []

    def window_end(self):
        timing = self.sum_middle * 16 / max(1, self.sum_on_time)
        super().window_end()
        self.windows.append((len(self.symbols), self.ratio, timing))


def acquisition(es_n0_db, frequency_offset, timing_ppm, level_dbfs, seed, symbols=2500, blockage=None):
    """Symbols until carrier and timing lock stay asserted, through the front-end model."""
    import adc_frontend
    import channel
    rng = np.random.default_rng(seed)
    data, _ = channel.qpsk_symbols(symbols, rng)
    codes = channel.adc_channel(data, symbols * 36, rng, level_dbfs=level_dbfs, es_n0_db=es_n0_db,
                                frequency_offset=frequency_offset, timing_ppm=timing_ppm,
                                timing_offset=rng.uniform(0, 1), phase=rng.uniform(0, 2 * np.pi))
    i, q = adc_frontend.frontend(codes)
    model = Recorder()
    model.run(i, q)
    return settled(model.symbols), model


def settled(records):
    locked = np.array([bool(r[3] and r[4]) for r in records])
    unlocked = np.flatnonzero(~locked)
    first = unlocked[-1] + 1 if len(unlocked) else 0
    return first if first < len(records) else None


def blockage(block_symbols, seed, frequency_offset, timing_ppm, es_n0_db=8, amplitude=150):
    """Symbols to relock after a blockage of block_symbols, noise continuing."""
    import channel
    rng = np.random.default_rng(seed)
    model = Demodulator()
    data, _ = channel.qpsk_symbols(3000, rng)
    settings = dict(amplitude=amplitude, es_n0_db=es_n0_db, frequency_offset=frequency_offset,
                    timing_ppm=timing_ppm)
    model.run(*channel.baseband_samples(data, 12000, rng, timing_offset=0.3, **settings))
    sigma = np.sqrt(4 * amplitude ** 2 / 10 ** (es_n0_db / 10))
    left = block_symbols * 4
    while left > 0:
        count = min(400000, left)
        noise = [np.clip(np.round(rng.normal(0, sigma, count)), -2048, 2047).astype(np.int64) for _ in range(2)]
        model.run(*noise)
        left -= count
    start = len(model.symbols)
    data, _ = channel.qpsk_symbols(3000, rng)
    model.run(*channel.baseband_samples(data, 12000, rng, timing_offset=rng.uniform(0, 1),
                                        phase=rng.uniform(0, 2 * np.pi), **settings))
    return settled(model.symbols[start:])


def modulation_error(points):
    """MER in dB of QPSK points against the ideal points of their mean amplitude."""
    p = np.asarray(points, dtype=float)
    ideal = np.sign(p) * np.mean(np.abs(p))
    return 10 * np.log10(np.sum(ideal ** 2) / np.sum((p - ideal) ** 2))


def noiseless_mer(level_dbfs, frequency_offset, timing_ppm, seed=3, symbols=3000):
    """MER of the rotated points and of the soft symbols for a clean signal through the front end."""
    import adc_frontend
    import channel
    rng = np.random.default_rng(seed)
    data, _ = channel.qpsk_symbols(symbols, rng)
    codes = channel.adc_channel(data, symbols * 36, rng, level_dbfs=level_dbfs, es_n0_db=80,
                                frequency_offset=frequency_offset, timing_ppm=timing_ppm,
                                timing_offset=0.37, phase=0.5)
    model = Demodulator()
    model.run(*adc_frontend.frontend(codes))
    rotated = model.rotated[1500:symbols - 100]
    soft = [s[:2] for s in model.symbols[1500:symbols - 100]]
    return modulation_error(rotated), modulation_error(soft), float(np.mean(np.abs(soft)))


def acquisition_time(arguments):
    return acquisition(*arguments)[0]


def blockage_time(arguments):
    return blockage(*arguments)


class FadeRecorder(Demodulator):
    """Demodulator that notes each fade and the largest gain excess over the reference while locked."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.fades = []
        self.excess = 0.0

    def fade_detect(self):
        if self.carrier_lock and self.timing_lock:
            level = self.gain >> 4
            self.excess = max(self.excess, level / (self.reference >> FADE_SHIFT))
        before = self.fade
        super().fade_detect()
        if self.fade and not before:
            self.fades.append(len(self.symbols))


def false_fades(es_n0_db, symbols, seed, amplitude, frequency_offset, timing_ppm):
    """Fades and the largest gain excess in dB over a long steady signal."""
    import channel
    rng = np.random.default_rng(seed)
    # extra symbols so that the pulse train outlasts the samples at any clock offset
    data, _ = channel.qpsk_symbols(symbols + symbols // 1000 + 100, rng)
    i, q = channel.baseband_samples(data, 4 * symbols, rng, amplitude=amplitude, es_n0_db=es_n0_db,
                                    frequency_offset=frequency_offset, timing_ppm=timing_ppm, timing_offset=0.3)
    model = FadeRecorder()
    for start in range(0, 4 * symbols, 400000):
        model.run(i[start:start + 400000], q[start:start + 400000])
    locked = sum(1 for r in model.symbols if r[3] and r[4])
    return len(model.fades), locked, 20 * np.log10(model.excess)


def fade_latency(es_n0_db, level_dbfs, frequency_offset, timing_ppm, seed, first=1500, length=1500):
    """Symbols from the start of a blockage with noise to the fall of carrier lock, and to relock."""
    import adc_frontend
    import channel
    rng = np.random.default_rng(seed)
    total = first + length + 1500
    data, _ = channel.qpsk_symbols(total + 20, rng)
    codes = channel.adc_channel(data, total * 36, rng, level_dbfs=level_dbfs, es_n0_db=es_n0_db,
                                frequency_offset=frequency_offset, timing_ppm=timing_ppm,
                                timing_offset=rng.uniform(0, 1), phase=rng.uniform(0, 2 * np.pi),
                                blockage=(first * 36, (first + length) * 36))
    model = FadeRecorder()
    model.run(*adc_frontend.frontend(codes))
    locked = [bool(r[3] and r[4]) for r in model.symbols]
    if not locked[first - 1]:
        return None, None
    fall = next(n for n in range(first - 1, len(locked)) if not locked[n]) - first
    back = settled(model.symbols[first + length:])
    return fall, None if back is None else int(back)


def fade_report(symbols, workers):
    from multiprocessing import Pool
    pool = Pool(workers)
    print(f"fade detector: threshold 1.5 x the gain average over {1 << FADE_SHIFT} symbols", flush=True)
    print("blockage with noise, through the front end: symbols to the fall of carrier lock, to relock", flush=True)
    conditions = [(-20, 20e3, -150), (-12, -15e3, 150), (-3, 5e3, -150), (-8, 12e3, 150), (-13, -17e3, -150)]
    for es_n0_db in (6, 8, 10, 14):
        runs = pool.starmap(fade_latency, [(es_n0_db,) + c + (seed,) for seed, c in enumerate(conditions)])
        falls = [r[0] for r in runs if r[0] is not None]
        print(f"  {es_n0_db:2d} dB: fall {falls}, relock {[r[1] for r in runs if r[0] is not None]},"
              f" {len(runs) - len(falls)} of {len(runs)} not locked before", flush=True)
    print(f"false fades at 6 dB, 8 runs of {symbols} symbols:", flush=True)
    runs = [(6, symbols, 20 + n, amplitude, frequency_offset, 150 if n % 2 else -150)
            for n, (amplitude, frequency_offset) in enumerate([(300, 12e3), (120, -18e3), (600, 3e3), (200, -7e3)] * 2)]
    results = pool.starmap(false_fades, runs)
    for run, (fades, locked, excess) in zip(runs, results):
        print(f"  amplitude {run[3]:3d}, {run[4] / 1e3:+4.0f} kHz: {fades} fades in {locked} locked symbols,"
              f" largest gain excess {excess:.2f} dB")
    print(f"  total {sum(r[0] for r in results)} fades in {sum(r[1] for r in results)} locked symbols,"
          f" largest excess {max(r[2] for r in results):.2f} dB against {20 * np.log10(1.5):.2f} dB")
    pool.close()


def report(block_symbols, workers):
    from multiprocessing import Pool
    pool = Pool(workers)
    taps = design_taps()
    half = tuple(int(v) for v in taps[:len(MATCHED_TAPS)])
    print(f"matched filter: {MATCHED_LENGTH} taps {half}, {'equal to' if half == MATCHED_TAPS else 'DIFFERENT from'}"
          f" the RTL, delay line of {12 - LINE_DROP} bits, rounding constant {matched_round()}")
    print(f"  intersymbol MER through the CIC: compensated {pulse_mer(taps):.1f} dB,"
          f" plain {pulse_mer(design_taps(compensate=False)):.1f} dB")

    print("MER of a clean signal after lock (rotated 12-bit points, soft symbols, mean |soft|):", flush=True)
    cases = [(level, offset, ppm) for level in (-20, -3) for offset, ppm in ((-20e3, -200), (20e3, 200))]
    for (level, offset, ppm), (rotated, soft, amplitude) in zip(cases, pool.starmap(noiseless_mer, cases)):
        print(f"  {level:+3d} dBFS {offset / 1e3:+4.0f} kHz {ppm:+4d} ppm: {rotated:.1f} dB, {soft:.1f} dB,"
              f" {amplitude:.1f}")

    print("lock metrics per 256-symbol window (ratio in 1/1024, timing in 1/16):", flush=True)
    import channel
    for name, es_n0_db, blocked in (("noise only", 8, True), ("6 dB", 6, False), ("8 dB", 8, False)):
        ratios, timings = [], []
        for seed in range(4):
            rng = np.random.default_rng(seed)
            data, _ = channel.qpsk_symbols(5000, rng)
            model = Recorder()
            model.run(*channel.baseband_samples(data, 20000, rng, amplitude=300, es_n0_db=es_n0_db,
                                                timing_offset=0.3, blockage=(0, 20000) if blocked else None))
            ratios += [w[1] for w in model.windows[4:]]
            timings += [w[2] for w in model.windows[4:]]
        print(f"  {name:10s} ratio {min(ratios)}..{max(ratios)} mean {np.mean(ratios):.0f},"
              f" timing {min(timings):.2f}..{max(timings):.2f}")

    print("SNR ratio against Es/N0 (locked, full model), thresholds in the RTL:", flush=True)
    for es_n0_db in range(6, 16):
        ratios = []
        for seed in range(3):
            rng = np.random.default_rng(100 + seed)
            data, _ = channel.qpsk_symbols(4000, rng)
            model = Recorder()
            model.run(*channel.baseband_samples(data, 16000, rng, amplitude=300, es_n0_db=es_n0_db,
                                                timing_offset=0.3))
            ratios += [w[1] for w in model.windows[3:]]
        threshold = SNR_THRESHOLDS[es_n0_db - 1] if 1 <= es_n0_db <= 14 else None
        print(f"  {es_n0_db:2d} dB ratio mean {np.mean(ratios):6.1f} std {np.std(ratios):4.1f}"
              f" threshold {threshold}")

    print("acquisition in symbols (three seeds each), through the front end:", flush=True)
    conditions = [(es_n0_db, frequency_offset, timing_ppm, level_dbfs)
                  for es_n0_db in (8, 14) for frequency_offset in (-20e3, 0.0, 20e3)
                  for timing_ppm in (-200, 200) for level_dbfs in (-20, -3)]
    times = pool.map(acquisition_time, [condition + (seed,) for condition in conditions for seed in range(3)])
    worst = {8: 0, 14: 0}
    for index, (es_n0_db, frequency_offset, timing_ppm, level_dbfs) in enumerate(conditions):
        runs = [int(t) if t is not None else None for t in times[3 * index:3 * index + 3]]
        worst[es_n0_db] = max([worst[es_n0_db]] + [t if t is not None else 10 ** 9 for t in runs])
        print(f"  {es_n0_db:2d} dB {frequency_offset / 1e3:+5.0f} kHz {timing_ppm:+4d} ppm"
              f" {level_dbfs:+3d} dBFS: {runs}")
    print(f"  worst {worst[8]} symbols at 8 dB, {worst[14]} at 14 dB")

    print(f"reacquisition after a blockage of {block_symbols} symbols at 8 dB:", flush=True)
    runs = [(block_symbols, seed, frequency_offset, 200 if seed else -200)
            for seed in range(2) for frequency_offset in (-20e3, 20e3)]
    for (_, _, frequency_offset, ppm), result in zip(runs, pool.map(blockage_time, runs)):
        print(f"  {frequency_offset / 1e3:+5.0f} kHz {ppm:+4d} ppm: {result} symbols")
    pool.close()


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="store_true", help="print the design figures")
    parser.add_argument("--blockage-symbols", type=int, default=3280000,
                        help="blockage length for the report (the default is 2 s)")
    parser.add_argument("--workers", type=int, default=4, help="processes for the report")
    parser.add_argument("--fade", action="store_true", help="print the fade detector figures")
    parser.add_argument("--fade-symbols", type=int, default=2500000,
                        help="symbols of each false-fade run (eight runs)")
    arguments = parser.parse_args()
    if arguments.report:
        report(arguments.blockage_symbols, arguments.workers)
    if arguments.fade:
        fade_report(arguments.fade_symbols, arguments.workers)
