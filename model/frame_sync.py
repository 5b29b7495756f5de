"""Frame synchronizer model."""

import argparse
import math

UW_I = 0xC3406A1A
UW_Q = 0xEEC4E799
UW_LENGTH = 32

SEARCH, VERIFY, LOCKED = 0, 1, 2

# SYNC_CONFIG fields
MISMATCH_LIMIT_DEFAULT = 12
CONFIRMS_DEFAULT = 0        # field value; further UWs needed = value + 1
MISS_LIMIT_DEFAULT = 4
SLIP_ENABLE_DEFAULT = 1


def sync_config(mismatch_limit=MISMATCH_LIMIT_DEFAULT, confirms=CONFIRMS_DEFAULT,
                miss_limit=MISS_LIMIT_DEFAULT, slip_enable=SLIP_ENABLE_DEFAULT):
    """Pack SYNC_CONFIG."""
    return (mismatch_limit & 0x3F) | ((confirms & 3) << 6) | ((miss_limit & 0xF) << 8) | (
        (slip_enable & 1) << 12)


SYNC_CONFIG_DEFAULT = sync_config()


def uw_bits():
    """UW hard bits in send order, 1 = negative level."""
    return ([(UW_I >> (31 - n)) & 1 for n in range(UW_LENGTH)],
            [(UW_Q >> (31 - n)) & 1 for n in range(UW_LENGTH)])


def rotate_bits(bit_i, bit_q, rotation):
    """Hard bits of a symbol turned by rotation * 90 degrees."""
    if rotation == 0:
        return bit_i, bit_q
    if rotation == 1:
        return 1 - bit_q, bit_i
    if rotation == 2:
        return 1 - bit_i, 1 - bit_q
    return bit_q, 1 - bit_i


def rotate_symbol(i, q, rotation):
    """Turn a soft symbol by rotation * 90 degrees."""
    for _ in range(rotation):
        i, q = -q, i
    return i, q


def derotate_symbol(i, q, rotation):
    """Undo a rotation found on the UW."""
    return rotate_symbol(i, q, (4 - rotation) % 4)


class FrameSync:
    """Symbol-level model; one call of step() per input symbol."""

    def __init__(self, frame_length=24576, config=SYNC_CONFIG_DEFAULT):
        self.frame_length = frame_length
        self.mismatch_limit = config & 0x3F
        self.confirms = ((config >> 6) & 3) + 1
        self.miss_limit = max(1, (config >> 8) & 0xF)
        self.slip_enable = (config >> 12) & 1
        self.window = [(0, 0)] * UW_LENGTH      # oldest first
        self.state = SEARCH
        self.count = frame_length - 1
        self.rotation = 0
        self.candidate_rotation = 0
        self.hits = 0
        self.misses = 0
        self.late_pending = False
        self.confirmed = False
        self.uw_misses = 0
        self.ui, self.uq = uw_bits()

    def mismatches(self):
        """Mismatch counts against the UW for rotations 0..3."""
        m0 = m1 = 0
        for n, (bi, bq) in enumerate(self.window):
            m0 += (bi ^ self.ui[n]) + (bq ^ self.uq[n])
            m1 += (1 - (bi ^ self.uq[n])) + (bq ^ self.ui[n])
        return [m0, m1, 64 - m0, 64 - m1]

    def step(self, i, q, snr_code, demod_lock):
        """Take one symbol; return the output record."""
        self.window = self.window[1:] + [(int(i < 0), int(q < 0))]
        m = self.mismatches()
        best = min(range(4), key=lambda k: (m[k], k))
        hit = m[best] <= self.mismatch_limit
        position = 0 if self.count == self.frame_length - 1 else self.count + 1
        start_seen = False
        uw_found = False
        uw_missed = False

        if self.state == SEARCH:
            if hit and demod_lock:
                self.state = VERIFY
                self.candidate_rotation = best
                self.hits = 1
                position = 31
        elif self.state == VERIFY:
            if position == 31:
                if demod_lock and m[self.candidate_rotation] <= self.mismatch_limit:
                    self.hits += 1
                    if self.hits > self.confirms:
                        self.state = LOCKED
                        self.rotation = self.candidate_rotation
                        self.confirmed = True
                        self.misses = 0
                        self.late_pending = False
                        start_seen = True
                else:
                    self.state = SEARCH
        else:
            if not demod_lock:
                self.confirmed = False
            found = hit and demod_lock
            if self.slip_enable and position == 30 and found:
                position = 31
                uw_found = True
            elif position == 31:
                if found:
                    uw_found = True
                elif self.slip_enable:
                    self.late_pending = True
                else:
                    uw_missed = True
            elif position == 32 and self.late_pending:
                self.late_pending = False
                if found:
                    position = 31
                    uw_found = True
                else:
                    uw_missed = True
            if uw_found:
                self.late_pending = False
                self.rotation = best
                self.confirmed = True
                self.misses = 0
                start_seen = True
            if uw_missed:
                self.misses += 1
                self.uw_misses = min(self.uw_misses + 1, 0xFFFF)
                if self.misses >= self.miss_limit:
                    self.state = SEARCH
                    self.confirmed = False

        self.count = position
        locked = self.state == LOCKED
        out_i, out_q = derotate_symbol(i, q, self.rotation)
        return dict(symbol=(out_i, out_q),
                    snr_code=snr_code if locked and self.confirmed else 0,
                    position=position,
                    start_seen=start_seen,
                    frame_lock=locked,
                    rotation=self.rotation,
                    confirmed=self.confirmed,
                    uw_misses=self.uw_misses)


# threshold study
def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2))


def binomial_tail_above(n, p, limit):
    """P(X > limit) for X ~ B(n, p)."""
    return sum(math.comb(n, k) * p ** k * (1 - p) ** (n - k) for k in range(limit + 1, n + 1))


def false_hit_probability(limit):
    """Chance that 64 random bits fall within limit of any of the four UW patterns."""
    single = sum(math.comb(64, k) for k in range(limit + 1)) / 2 ** 64
    return min(1.0, 4 * single)


def shifted_uw_distance():
    """Fewest mismatches of the UW against itself moved by one symbol, any rotation."""
    ui, uq = uw_bits()
    worst = 64
    for shift in (-1, 1):
        for rotation in range(4):
            m = 0
            for n in range(UW_LENGTH):
                j = n + shift
                if 0 <= j < UW_LENGTH:
                    ei, eq = rotate_bits(ui[j], uq[j], rotation)
                    m += (ei != ui[n]) + (eq != uq[n])
            worst = min(worst, m)
    return worst


def study(frame_length=24576):
    rows = []
    for limit in (8, 10, 12, 14, 16):
        false_hit = false_hit_probability(limit)
        row = dict(limit=limit, false_per_frame=false_hit * frame_length)
        for esn0_db in (0.0, 2.0, 4.0):
            p = q_function(math.sqrt(10 ** (esn0_db / 10)))
            row[esn0_db] = binomial_tail_above(64, p, limit)
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Frame synchronizer threshold study")
    parser.add_argument("--frame-length", type=int, default=24576)
    args = parser.parse_args()
    print(f"UW moved by one symbol: at least {shifted_uw_distance()} mismatches of 64")
    print(f"{'limit':>5} {'false hits/frame':>17} {'miss 0 dB':>10} {'miss 2 dB':>10} {'miss 4 dB':>10}")
    for row in study(args.frame_length):
        print(f"{row['limit']:>5} {row['false_per_frame']:>17.3g} {row[0.0]:>10.3g} "
              f"{row[2.0]:>10.3g} {row[4.0]:>10.3g}")


if __name__ == "__main__":
    main()
