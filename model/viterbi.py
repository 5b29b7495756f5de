"""Viterbi decoder reference model, K = 7, generators 171 and 133 (octal)."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import combiner  # noqa: E402

STATES = 64
BLOCK_STEPS = 256
METRIC_BITS = 8
TRACEBACK_DEPTH = 192
SOFT_LIMIT = 7


def generator_mask(octal):
    """Tap mask over the 7-bit register whose bit i holds the input delayed by i steps."""
    return sum(1 << i for i in range(7) if (octal >> (6 - i)) & 1)


MASK_X = generator_mask(0o171)
MASK_Y = generator_mask(0o133)


def parity(value):
    return bin(value).count("1") & 1


def branch_label(state):
    """Coded pair (x, y) as 2 * x + y on the branch into `state` from the predecessor
    whose oldest bit is 0; the branch from the other predecessor carries label ^ 3."""
    return 2 * parity(state & MASK_X) + parity(state & MASK_Y)


PARITY = np.array([parity(value) for value in range(128)])
LABELS = np.array([branch_label(n) for n in range(STATES)])
PREDECESSOR_ZERO = np.arange(STATES) >> 1
PREDECESSOR_ONE = PREDECESSOR_ZERO | 32


def encode(bits, register=0):
    """Return (x, y, register). The register holds the last six input bits, newest in bit 0."""
    coded_x = []
    coded_y = []
    for bit in bits:
        full = ((register << 1) | int(bit)) & 0x7F
        coded_x.append(parity(full & MASK_X))
        coded_y.append(parity(full & MASK_Y))
        register = full & 0x3F
    return coded_x, coded_y, register


def branch_metrics(soft0, soft1, erase0=0, erase1=0):
    """Branch metrics BM[2 * x + y]: the magnitude of each soft value whose sign
    disagrees with the hypothesis. An erasure counts as soft value 0."""
    soft0 = 0 if erase0 else soft0
    soft1 = 0 if erase1 else soft1
    cost0 = (abs(soft0) if soft0 < 0 else 0, abs(soft0) if soft0 > 0 else 0)
    cost1 = (abs(soft1) if soft1 < 0 else 0, abs(soft1) if soft1 > 0 else 0)
    return [cost0[x] + cost1[y] for x in (0, 1) for y in (0, 1)]


def add_compare_select(metrics, metric_table):
    """One trellis step on integer metrics modulo 2^METRIC_BITS.
    metrics[..., 64], metric_table[..., 4]; returns (new metrics, decisions)."""
    modulus = 1 << METRIC_BITS
    branch_zero = np.take_along_axis(metric_table, np.broadcast_to(LABELS, metrics.shape), axis=-1)
    branch_one = np.take_along_axis(metric_table, np.broadcast_to(LABELS ^ 3, metrics.shape), axis=-1)
    sum_zero = (metrics[..., PREDECESSOR_ZERO] + branch_zero) % modulus
    sum_one = (metrics[..., PREDECESSOR_ONE] + branch_one) % modulus
    difference = (sum_zero - sum_one) % modulus
    decisions = (difference != 0) & (difference < modulus // 2)
    return np.where(decisions, sum_one, sum_zero), decisions


def traceback(decision_words, start_state=0):
    """Trace back through decision words (oldest first) from start_state at the newest.
    Returns the decoded bits of those steps in order, and the state before the oldest."""
    state = start_state
    bits = []
    for word in reversed(decision_words):
        bits.append(state & 1)
        state = (state >> 1) | (int(word[state]) << 5)
    bits.reverse()
    return bits, state


class Decoder:
    """Bit-exact decoder: state metrics, decision blocks and the traceback schedule."""

    def __init__(self, depth=TRACEBACK_DEPTH):
        self.depth = depth
        self.metrics = np.zeros(STATES, dtype=np.int64)
        self.memory = [[None] * BLOCK_STEPS, [None] * BLOCK_STEPS]
        self.frame_address = [None, None]
        self.occupied = [False, False]
        self.step_index = 0
        self.output = []
        self.output_steps = []
        self.tracebacks = 0
        self.largest_spread = 0
        # muting around breaks, handled in step order at the decision write; reset starts muted
        self.broken = True
        self.cut = None
        self.resume = [False, False]
        self.last_end = None
        self.carry_mute = True

    def break_events(self, index, is_break, frame_start):
        """A break mutes from `depth` steps before it up to the frame start that resumes the stream.
        The end is the frame start of its block, marked as resuming. A break that would cut before the
        last end, or that finds a cut still waiting, cancels that end if it is still waiting too."""
        if is_break and not self.broken:
            self.broken = True
            if self.last_end is not None and (self.cut is not None or (index - self.last_end) % 512 <= self.depth):
                self.resume[self.last_end >> 8] = False
                self.last_end = None
            else:
                self.cut = (index - self.depth) % 512
        if frame_start and self.broken:
            self.broken = False
            self.resume[(index >> 8) & 1] = True
            self.last_end = index % 512

    def take_events(self, sram):
        """Hand the cut and the end that fall in the block of `sram` to its traceback."""
        cut = self.cut if self.cut is not None and self.cut >> 8 == sram else None
        end = self.frame_address[sram] if self.resume[sram] else None
        start = self.carry_mute
        if end is not None:
            self.carry_mute = cut is not None and (cut & 0xFF) > (end & 0xFF)
        elif cut is not None:
            self.carry_mute = True
        if cut is not None:
            self.cut = None
        if self.last_end is not None and self.last_end >> 8 == sram:
            self.last_end = None
        return start, None if cut is None else cut & 0xFF, end

    def step(self, soft0, soft1, erase0, erase1, frame_start):
        table = np.array(branch_metrics(soft0, soft1, erase0, erase1))
        self.metrics, decisions = add_compare_select(self.metrics, table)
        relative = ((self.metrics - self.metrics[0] + 128) % 256) - 128
        self.largest_spread = max(self.largest_spread, int(relative.max() - relative.min()))

        sram = (self.step_index >> 8) & 1
        address = self.step_index & 0xFF
        self.memory[sram][address] = decisions.copy()
        if address == 0:
            self.frame_address[sram] = None
            self.resume[sram] = False
        if frame_start:
            self.frame_address[sram] = address
        self.break_events(self.step_index, erase0 and erase1, frame_start)
        self.step_index += 1

        if address == BLOCK_STEPS - 1:
            self.occupied[sram] = True
        if address == self.depth - 1 and self.occupied[1 - sram]:
            self.decode_block(sram)

    def decode_block(self, sram):
        older = 1 - sram
        muting, cut, end = self.take_events(older)
        first = self.step_index - self.depth - BLOCK_STEPS
        _, state = traceback(self.memory[sram][: self.depth], 0)
        bits, _ = traceback(self.memory[older], state)
        for address, bit in enumerate(bits):
            if address == cut:
                muting = True
            elif address == end:
                muting = False
            if not muting:
                self.output.append((bit, int(address == self.frame_address[older])))
                self.output_steps.append(first + address)
        self.occupied[older] = False
        self.tracebacks += 1


def channel_soft_values(rng, bits, es_n0_db, amplitude, batch):
    """Encode, puncture, send as QPSK through white noise, quantize to 6 bits and
    requantize through the combiner (stream A alone). Returns steps as
    (soft0, soft1) arrays of shape (batch, steps)."""
    steps = bits.shape[1]
    coded_x = np.zeros_like(bits)
    coded_y = np.zeros_like(bits)
    register = np.zeros(batch, dtype=np.int64)
    for t in range(steps):
        full = ((register << 1) | bits[:, t]) & 0x7F
        coded_x[:, t] = PARITY[full & MASK_X]
        coded_y[:, t] = PARITY[full & MASK_Y]
        register = full & 0x3F
    groups = steps // 3
    symbol_i = np.empty((batch, 2 * groups), dtype=np.int64)
    symbol_q = np.empty((batch, 2 * groups), dtype=np.int64)
    symbol_i[:, 0::2] = coded_x[:, 0 : 3 * groups : 3]
    symbol_q[:, 0::2] = coded_y[:, 0 : 3 * groups : 3]
    symbol_i[:, 1::2] = coded_y[:, 1 : 3 * groups : 3]
    symbol_q[:, 1::2] = coded_x[:, 2 : 3 * groups : 3]
    sigma = amplitude / np.sqrt(10.0 ** (es_n0_db / 10.0))
    received_i = amplitude * (1 - 2 * symbol_i) + sigma * rng.standard_normal(symbol_i.shape)
    received_q = amplitude * (1 - 2 * symbol_q) + sigma * rng.standard_normal(symbol_q.shape)
    received_i = np.clip(np.rint(received_i), -31, 31).astype(np.int64)
    received_q = np.clip(np.rint(received_q), -31, 31).astype(np.int64)
    requantize = np.vectorize(lambda value: combiner.requantize(value, 0))
    soft_i = requantize(combiner.WEIGHT_SUM * received_i)
    soft_q = requantize(combiner.WEIGHT_SUM * received_q)
    soft0 = np.zeros((batch, 3 * groups), dtype=np.int64)
    soft1 = np.zeros((batch, 3 * groups), dtype=np.int64)
    soft0[:, 0::3] = soft_i[:, 0::2]
    soft1[:, 0::3] = soft_q[:, 0::2]
    soft1[:, 1::3] = soft_i[:, 1::2]
    soft0[:, 2::3] = soft_q[:, 1::2]
    return soft0, soft1


def batch_metric_tables(soft0, soft1):
    cost0_zero = np.where(soft0 < 0, -soft0, 0)
    cost0_one = np.where(soft0 > 0, soft0, 0)
    cost1_zero = np.where(soft1 < 0, -soft1, 0)
    cost1_one = np.where(soft1 > 0, soft1, 0)
    return np.stack(
        [cost0_zero + cost1_zero, cost0_zero + cost1_one, cost0_one + cost1_zero, cost0_one + cost1_one],
        axis=-1,
    )


def batch_decode(soft0, soft1, depth):
    """Decode many streams at once with the decoder's block schedule.
    Returns decoded bits for blocks 0 .. n-2 and the largest metric spread."""
    batch, steps = soft0.shape
    tables = batch_metric_tables(soft0, soft1)
    metrics = np.zeros((batch, STATES), dtype=np.int64)
    decisions = np.zeros((steps, batch, STATES), dtype=np.uint8)
    largest_spread = 0
    for t in range(steps):
        metrics, step_decisions = add_compare_select(metrics, tables[:, t, :])
        decisions[t] = step_decisions
        relative = ((metrics - metrics[:, :1] + 128) % 256) - 128
        largest_spread = max(largest_spread, int((relative.max(axis=1) - relative.min(axis=1)).max()))
    blocks = steps // BLOCK_STEPS
    decoded = np.zeros((batch, (blocks - 1) * BLOCK_STEPS), dtype=np.int64)
    rows = np.arange(batch)
    for block in range(1, blocks):
        if block * BLOCK_STEPS + depth > steps:
            break
        state = np.zeros(batch, dtype=np.int64)
        for t in range(block * BLOCK_STEPS + depth - 1, block * BLOCK_STEPS - 1, -1):
            state = (state >> 1) | (decisions[t, rows, state].astype(np.int64) << 5)
        for t in range(block * BLOCK_STEPS - 1, (block - 1) * BLOCK_STEPS - 1, -1):
            decoded[:, t] = state & 1
            state = (state >> 1) | (decisions[t, rows, state].astype(np.int64) << 5)
    usable = (blocks - 1) * BLOCK_STEPS
    if (blocks - 1) * BLOCK_STEPS + depth > steps:
        usable -= BLOCK_STEPS
    return decoded[:, :usable], largest_spread


def bit_error_study(depths, es_n0_values, amplitude, batch, blocks, seed):
    rng = np.random.default_rng(seed)
    steps = (blocks + 1) * BLOCK_STEPS
    steps -= steps % 3
    print(f"# amplitude {amplitude}, {batch} streams x {blocks} blocks, seed {seed}")
    print("Es/N0 dB  " + "  ".join(f"D={depth:<9d}" for depth in depths) + "  spread")
    for es_n0 in es_n0_values:
        bits = rng.integers(0, 2, size=(batch, steps))
        soft0, soft1 = channel_soft_values(rng, bits, es_n0, amplitude, batch)
        row = []
        spread = 0
        for depth in depths:
            decoded, spread_here = batch_decode(soft0, soft1, depth)
            spread = max(spread, spread_here)
            errors = int(np.count_nonzero(decoded != bits[:, : decoded.shape[1]]))
            row.append(f"{errors / decoded.size:.2e} ({errors})")
        print(f"{es_n0:7.1f}   " + "  ".join(f"{text:<11s}" for text in row) + f"  {spread}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Viterbi decoder model: bit error rate study")
    parser.add_argument("--depths", default="48,64,96,128")
    parser.add_argument("--es-n0", default="4,5,6,7")
    parser.add_argument("--amplitude", type=float, default=16.0)
    parser.add_argument("--batch", type=int, default=256)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    bit_error_study(
        [int(value) for value in arguments.depths.split(",")],
        [float(value) for value in arguments.es_n0.split(",")],
        arguments.amplitude,
        arguments.batch,
        arguments.blocks,
        arguments.seed,
    )
    print(f"# {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
