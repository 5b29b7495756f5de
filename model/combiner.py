"""Combiner reference model: maximal-ratio weights, requantization, depuncturing."""

import numpy as np

WEIGHT_SUM = 16
SOFT_LIMIT = 7
SNR_CODE_SPAN = 14

# Weight of stream A for code difference d = code_a - code_b (both nonzero),
# indexed by d + 14. Each code step is 1 dB, so the weight ratio is 10^(d/10).
WEIGHT_A = tuple(
    int(np.floor(WEIGHT_SUM * r / (1.0 + r) + 0.5))
    for r in (10.0 ** (d / 10.0) for d in range(-SNR_CODE_SPAN, SNR_CODE_SPAN + 1))
)

MODE_MAXIMAL_RATIO = 0
MODE_A_ONLY = 1
MODE_B_ONLY = 2

# a step with both coded bits erased marks a break in the stream
BREAK_STEP = (0, 0, 1, 1, 0)

# Misalignment detector. While both SNR codes are at least CHECK_CODE (4 dB), two scores compare
# the signs of I and Q of A and B. Each pair adds ALIGNED_WEIGHT for every sign in which A and B
# differ and subtracts SHIFTED_WEIGHT for every sign in which the symbol of one stream differs from
# the previous symbol of the other (B late against A for one score, A late against B for the
# other). A score never falls below 0, and a break is made when one reaches SCORE_LIMIT. A stream
# that only carries noise (a fade not yet detected by its demodulator) moves both scores down.
CHECK_CODE = 5
ALIGNED_WEIGHT = 2
SHIFTED_WEIGHT = 3
SCORE_LIMIT = 34


def weights(code_a, code_b, mode):
    """Return the integer weights (wa, wb) of the two streams."""
    if mode == MODE_A_ONLY:
        return (WEIGHT_SUM if code_a else 0), 0
    if mode == MODE_B_ONLY:
        return 0, (WEIGHT_SUM if code_b else 0)
    if code_a == 0 and code_b == 0:
        return 0, 0
    if code_b == 0:
        return WEIGHT_SUM, 0
    if code_a == 0:
        return 0, WEIGHT_SUM
    weight_a = WEIGHT_A[code_a - code_b + SNR_CODE_SPAN]
    return weight_a, WEIGHT_SUM - weight_a


def requantize(value, gain):
    """Scale a weighted sum to a soft value -7..+7, rounding half away from zero."""
    shift = 6 - gain
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    magnitude = min(magnitude, SOFT_LIMIT)
    return -magnitude if value < 0 else magnitude


def disagreements(a_i, a_q, b_i, b_q):
    """Count the hard decisions (signs of I and Q, 0 taken as positive) in which A and B differ."""
    return int((a_i < 0) != (b_i < 0)) + int((a_q < 0) != (b_q < 0))


def checked(code_a, code_b, mode):
    """The misalignment detector runs in maximal-ratio mode with both codes at CHECK_CODE or above."""
    return mode in (MODE_MAXIMAL_RATIO, 3) and code_a >= CHECK_CODE and code_b >= CHECK_CODE


def combine(a_i, a_q, b_i, b_q, code_a, code_b, config):
    """Return the soft values (i, q) of one aligned symbol pair."""
    mode = config & 3
    gain = (config >> 2) & 3
    weight_a, weight_b = weights(code_a, code_b, mode)
    sum_i = weight_a * a_i + weight_b * b_i
    sum_q = weight_a * a_q + weight_b * b_q
    return requantize(sum_i, gain), requantize(sum_q, gain)


class Combiner:
    """Pair-by-pair model. Each pair gives a list of trellis steps
    (soft0, soft1, erase0, erase1, frame_start)."""

    def __init__(self, config=0):
        self.config = config
        self.odd = False
        self.stopped = True
        self.scores = [0, 0]
        self.previous = (0, 0, 0, 0)
        self.misalignments = 0

    def pair(self, a_i, a_q, b_i, b_q, code_a, code_b, data_start):
        soft_i, soft_q = combine(a_i, a_q, b_i, b_q, code_a, code_b, self.config)
        # score the sign disagreements, starting again from 0 after a stop
        previous_a_i, previous_a_q, previous_b_i, previous_b_q = self.previous
        self.previous = (a_i, a_q, b_i, b_q)
        aligned = disagreements(a_i, a_q, b_i, b_q)
        shifted = (disagreements(previous_a_i, previous_a_q, b_i, b_q),
                   disagreements(a_i, a_q, previous_b_i, previous_b_q))
        for n in range(2):
            base = 0 if self.stopped else self.scores[n]
            if checked(code_a, code_b, self.config & 3):
                self.scores[n] = max(0, base + ALIGNED_WEIGHT * aligned - SHIFTED_WEIGHT * shifted[n])
            else:
                self.scores[n] = 0
        misaligned = max(self.scores) >= SCORE_LIMIT
        self.misalignments += int(misaligned)
        # stop at a pair without weight or at a misalignment, resume at a weighted first data symbol
        zero = weights(code_a, code_b, self.config & 3) == (0, 0)
        self.stopped = zero or misaligned or (self.stopped and not data_start)
        if data_start:
            self.odd = False
        if self.stopped:
            steps = [BREAK_STEP] if not self.odd else [BREAK_STEP, BREAK_STEP]
        elif not self.odd:
            steps = [(soft_i, soft_q, 0, 0, int(bool(data_start)))]
        else:
            steps = [(0, soft_i, 1, 0, 0), (soft_q, 0, 0, 1, 0)]
        self.odd = not self.odd
        return steps


def puncture(coded_x, coded_y):
    """Rate 1/2 to rate 3/4: per three steps send X1 Y1 Y2 X3 as two symbols."""
    symbols = []
    for k in range(0, len(coded_x) - 2, 3):
        symbols.append((coded_x[k], coded_y[k]))
        symbols.append((coded_y[k + 1], coded_x[k + 2]))
    return symbols
