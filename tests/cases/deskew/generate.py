#!/usr/bin/env python3
"""Deskew test vectors."""

import contextlib
import io
import math
import multiprocessing
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import combiner  # noqa: E402
import deskew as dk  # noqa: E402
import viterbi  # noqa: E402

SPACING = 40          # cycles a symbol tick, shorter than the chip's to keep runs short
SYMBOL_CYCLES = 72    # the chip's symbol period, which the reader's arrival difference assumes
JITTER_CYCLES = 7     # a symbol comes 0 to 6 cycles after its tick
SAMPLE_CYCLES = 18    # the interpolator phase counts 1/256 of a sample
MISS_LIMIT = 4
GAP_SYMBOLS = 246     # 150 us at the symbol rate
UW_LENGTH = 32
WORD_SYMBOLS = 5      # symbols in a buffer word, which stores the lowest SNR code of its data symbols
READ_SPACING = 24
READ_LATENCY = 3
FLUSH_PAIRS = 170     # pairs without weight after the last stream is lost or a placement far behind
CHECK_PAIRS = 192     # pairs counted by the pairing check of a stream placed near N/2
CHECK_AGREE = 288     # sign bits of the 384 in those pairs that must agree for weight
MUTE_SYMBOLS = 128    # data symbols of the decoder's 192-step mute before a break


def content(index):
    """Symbol that names its transmitted index (modulo 3,721)."""
    return (index % 61 - 30, (index // 61) % 61 - 30)


def index_of(symbol):
    i, q = symbol
    return (q + 30) * 61 + (i + 30)


class StreamPlan:
    """What one satellite's frame synchronizer hands to the deskew buffer."""

    def __init__(self, delay, snr, jitter_seed, acquire_at=0, miss_limit=MISS_LIMIT, offset=0, phases=None,
                 jitter=None, symbols=content):
        self.delay = delay
        self.offset = offset   # cycles added to every tick, for a skew that is not a whole symbol
        self.phases = phases   # interpolator phase of the symbol at each tick, else one that undoes the jitter
        self.jitter = jitter   # cycles from each tick to its symbol, else 0 to 6 from the seed
        self.symbols = symbols  # symbol received for each transmitted index
        self.snr = snr
        self.seed = jitter_seed
        self.acquire_at = acquire_at
        self.miss_limit = miss_limit
        self.blocks = []       # (first tick, last tick) with the signal gone
        self.gaps = []         # (first tick, last tick) without samples, whose symbols are never received
        self.drops = []        # transmitted indices never received
        self.inserts = []      # transmitted indices followed by an extra symbol

    def cycle(self, tick, spacing):
        return 20 + tick * spacing + self.offset + self.lateness(tick)

    def lateness(self, tick):
        if self.jitter is not None:
            return self.jitter(tick)
        return (self.seed * 131 + tick * 197) % JITTER_CYCLES

    def phase(self, tick, jitter):
        """A symbol that comes late by its jitter was strobed earlier in its sample, so by default every
        symbol of a stream arrives at the same time after its tick."""
        if self.phases is not None:
            return self.phases(tick)
        return (JITTER_CYCLES - 1 - jitter) * 256 // SAMPLE_CYCLES

    def events(self, frame_length, ticks):
        """Yield (tick, symbol, snr, position, start, lock) as frame_sync would give them."""
        state = "search"
        count = 0
        misses = 0
        confirmed = False
        pending = False
        index = -self.delay
        extra = False
        gap_seen = False
        for tick in range(ticks):
            if extra:
                symbol = (31, 31)
                true_position = None
                extra = False
            else:
                if index in self.drops:
                    index += 1
                symbol = self.symbols(index)
                true_position = index % frame_length
                if index in self.inserts:
                    extra = True
                index += 1
            if index <= 0:
                continue
            # the demodulator drops carrier lock with the first symbol after a gap
            if any(a <= tick <= b for a, b in self.gaps):
                gap_seen = True
                continue
            if gap_seen:
                confirmed = False
                gap_seen = False
            blocked = any(a <= tick <= b for a, b in self.blocks)
            uw_end = true_position == 31 and not blocked and tick >= self.acquire_at
            count = 0 if count >= frame_length - 1 else count + 1
            start = False
            if blocked:
                confirmed = False
            if state == "search":
                if uw_end:
                    state, count = "verify", 31
            elif state == "verify":
                if count == 31:
                    if uw_end:
                        state, confirmed, misses, start = "locked", True, 0, True
                    else:
                        state = "search"
            else:
                if uw_end and (count in (30, 31) or (count == 32 and pending)):
                    count, confirmed, misses, start, pending = 31, True, 0, True, False
                elif count == 31:
                    pending = True
                elif count == 32 and pending:
                    pending = False
                    misses += 1
                    if misses >= self.miss_limit:
                        state, confirmed = "search", False
            locked = state == "locked"
            snr = self.snr if locked and confirmed and not blocked else 0
            yield tick, symbol, snr, count, start, locked


def build(folder, name, frame_length, plans, ticks, spacing, checks=(), final=None, snapshot=None):
    model = dk.Deskew(frame_length)
    schedule = {}
    for n, plan in enumerate(plans):
        for tick, symbol, snr, position, start, lock in plan.events(frame_length, ticks):
            cycle = plan.cycle(tick, spacing)
            phase = plan.phase(tick, plan.lateness(tick))
            schedule.setdefault(cycle, [None, None])[n] = (symbol, snr, phase, position, start, lock)
    last = max(schedule) + 400

    # Take the status two cycles after the last symbol, when SKEW holds it and both newest symbols are fresh.
    # At the end of the run their ages have saturated and the arrival difference no longer times them.
    status_cycle = max(schedule) + 2
    status = None
    locks = [False, False]
    pairs = []
    events = []
    idle = dict(valid=0, lock=0, start=0)
    for cycle in range(last):
        slot = schedule.get(cycle)
        inputs = []
        for n in range(2):
            entry = slot[n] if slot else None
            if entry is None:
                inputs.append(dict(idle, lock=locks[n]))
            else:
                symbol, snr, phase, position, start, lock = entry
                locks[n] = lock
                inputs.append(dict(valid=1, symbol=symbol, snr=snr, phase=phase, position=position, start=start,
                                   lock=lock))
                events.append((cycle, n, symbol[0], symbol[1], snr, phase, position, int(start), int(lock)))
        pair = model.cycle(inputs)
        if pair is not None:
            pair["status"] = model.status_deskew()
            pairs.append((cycle, pair))
        if cycle == status_cycle:
            status = (model.status_skew, model.status_deskew())
    with open(os.path.join(folder, f"{name}.txt"), "w") as out:
        out.write("# generated by generate.py: frame length, events (cycle stream i q snr phase position start lock),"
                  " pairs (cycle a_i a_q b_i b_q a_snr b_snr start), cycle SKEW DESKEW_STATUS after the last"
                  " symbol, final SKEW and DESKEW_STATUS\n")
        out.write(f"{frame_length} {len(events)} {len(pairs)} {last}\n")
        for e in events:
            out.write(" ".join(str(v) for v in e) + "\n")
        for cycle, p in pairs:
            (ai, aq), (bi, bq) = p["symbols"]
            out.write(f"{cycle} {ai} {aq} {bi} {bq} {p['snr'][0]} {p['snr'][1]} {int(p['start'])}\n")
        out.write(f"{status_cycle} {status[0] & 0xFFFF} {status[1]}\n")
        out.write(f"{model.status_skew & 0xFFFF} {model.status_deskew()}\n")

    # the model's own checks: same transmitted symbol in both halves, no data symbol skipped
    # (a slip leaves the rest of its frame one symbol off until the next UW)
    windows = []
    for plan in plans:
        for index in plan.drops + plan.inserts:
            end = (index // frame_length + 1) * frame_length + 31
            windows += [v % 3721 for v in range(index, end + 1)]
    windows = set(windows) | {index_of((31, 31))}
    both = [p for _, p in pairs if p["snr"][0] and p["snr"][1]]
    differ = [p for p in both if p["symbols"][0] != p["symbols"][1]]
    assert all(index_of(p["symbols"][0]) in windows or index_of(p["symbols"][1]) in windows for p in differ), \
        "halves differ"
    for check in checks:
        check(pairs)
    if snapshot is not None:
        snap = model.snapshot
        difference = (snap["position"] - snap["other_position"]) % frame_length
        print(f"  writers {difference} apart at the last placement")
        assert difference == snapshot, f"writers {difference} apart at the placement, expected {snapshot}"
    if final is not None:
        allowed, flags = final
        expected = " or ".join(str(value) for value in allowed)
        assert status[0] in allowed, f"SKEW {status[0]} after the last symbol, expected {expected}"
        assert status[1] & 0xFF == flags, \
            f"DESKEW_STATUS 0x{status[1]:04x} after the last symbol, expected 0x{flags:02x} in [7:0]"
    print(f"{name}: {len(events)} symbols, {len(pairs)} pairs ({len(both)} with both weights, "
          f"{len(differ)} inside slip windows), skew {status[0]} and status 0x{status[1]:04x} after the last "
          f"symbol, {last} cycles")
    return pairs


def unbroken(stream, first_cycle, last_cycle, frame_length):
    """Pairs between two cycles carry consecutive data symbols of one stream."""
    def check(pairs):
        previous = None
        for cycle, p in pairs:
            if not first_cycle <= cycle <= last_cycle:
                continue
            index = index_of(p["symbols"][stream])
            assert p["snr"][stream] > 0, f"zero weight at cycle {cycle}"
            if previous is not None:
                step = (index - previous) % 3721
                gap_ok = step == 1 or step == 1 + 32
                assert gap_ok, f"break at cycle {cycle}: {previous} -> {index}"
            previous = index
    return check


def stored_weight(first, last, zero_from, zero_to, frame_length):
    """Between transmitted indices first and last, A has no weight exactly on its blocked symbols."""
    def check(pairs):
        previous = None
        base = 0
        zero = []
        for _, p in pairs:
            if p["snr"][1] == 0:
                continue
            index = index_of(p["symbols"][1])
            if previous is not None and index < previous:
                base += 3721
            previous = index
            absolute = base + index
            if first <= absolute <= last and p["snr"][0] == 0:
                zero.append(absolute)
        assert zero, "no zero-weight pairs"
        assert zero_from[0] <= zero[0] <= zero_from[1] and zero_to[0] <= zero[-1] <= zero_to[1], \
            f"A weight zero from {zero[0]} to {zero[-1]}"
        data = [g for g in range(zero[0], zero[-1] + 1) if g % frame_length >= 32]
        assert zero == data, "A weight zero not contiguous"
        print(f"  A weight zero for transmitted symbols {zero[0]} to {zero[-1]}")
    return check


def flushed(first_cycle, last_cycle, weightless):
    """Between two cycles, the last weighted pair is followed by the given number of pairs without weight,
    24 cycles apart."""
    def check(pairs):
        window = [(cycle, p) for cycle, p in pairs if first_cycle <= cycle <= last_cycle]
        weighted = [k for k, (_, p) in enumerate(window) if p["snr"][0] or p["snr"][1]]
        assert weighted, "no weighted pair"
        after = window[weighted[-1] + 1:]
        assert len(after) == weightless, f"{len(after)} pairs without weight after the last weighted one"
        assert all(not p["start"] for _, p in after), "frame start in the pairs without weight"
        cycles = [cycle for cycle, _ in after]
        assert all(b - a == READ_SPACING for a, b in zip(cycles, cycles[1:])), "pairs not 24 cycles apart"
        print(f"  {len(after)} pairs without weight from cycle {cycles[0]} to {cycles[-1]}")
    return check


def drained(pairs):
    """Through the combiner and decoder models, the first bit decoded after the reads resume, following
    pairs without weight or a pause, is the first bit of the new frame, so nothing of the frame that was
    cut comes late."""
    combine = combiner.Combiner()
    decoder = viterbi.Decoder()
    resumes = []
    previous_cycle, previous_weight = None, False
    for cycle, p in pairs:
        (ai, aq), (bi, bq) = p["symbols"]
        weight = bool(p["snr"][0] or p["snr"][1])
        paused = previous_cycle is None or cycle - previous_cycle > 10000
        if p["start"] and weight and (paused or not previous_weight):
            resumes.append(len(decoder.output))
        for step in combine.pair(ai, aq, bi, bq, p["snr"][0], p["snr"][1], p["start"]):
            decoder.step(*step)
        previous_cycle, previous_weight = cycle, weight
    for mark in resumes:
        assert mark < len(decoder.output), "no decoded bit after a resume"
        assert decoder.output[mark][1] == 1, f"decoded bit {mark} after a resume is not a frame start"
    print(f"  {len(resumes)} resumes, each followed at once by the first bit of its frame")


def flowing(spacing):
    """Through the combiner and decoder models, two consecutive decoded bits of one frame come at most
    GAP_SYMBOLS symbols apart, so a frame that has to wait longer ends early."""
    def check(pairs):
        combine = combiner.Combiner()
        decoder = viterbi.Decoder()
        cycles = []
        for cycle, p in pairs:
            (ai, aq), (bi, bq) = p["symbols"]
            for step in combine.pair(ai, aq, bi, bq, p["snr"][0], p["snr"][1], p["start"]):
                decoder.step(*step)
            cycles += [cycle] * (len(decoder.output) - len(cycles))
        waits = [(b - a, k) for k, (a, b) in enumerate(zip(cycles, cycles[1:]), 1) if not decoder.output[k][1]]
        longest, bit = max(waits)
        print(f"  longest wait between two decoded bits of a frame: {longest / spacing:.0f} symbols, before bit {bit}")
        assert longest <= GAP_SYMBOLS * spacing, \
            f"decoded bit {bit} came {longest / spacing:.0f} symbols after the last"
    return check


def half_frame(placed, frame_length):
    """Both streams are combined for more than a frame, so the check of equal halves has pairs to judge."""
    def check(pairs):
        both = [p for _, p in pairs if p["snr"][0] and p["snr"][1]]
        assert len(both) > frame_length, f"{len(both)} pairs with both weights"
        print(f"  {placed} placed beside the other, {len(both)} pairs with both weights")
    return check


def signs_shared(first, second):
    """Sign bits of I and Q that two symbols have in common."""
    return int((first[0] < 0) == (second[0] < 0)) + int((first[1] < 0) == (second[1] < 0))


def uw_ends(plan, frame_length, ticks, spacing):
    """Cycles of the UW ends that the plan reports with frame lock."""
    return [plan.cycle(tick, spacing) for tick, _, _, _, start, lock in plan.events(frame_length, ticks)
            if start and lock]


def lock_lost(plan, frame_length, ticks, spacing):
    """Cycle of the first symbol without frame lock after the plan had it."""
    locked = False
    for tick, _, _, _, _, lock in plan.events(frame_length, ticks):
        if locked and not lock:
            return plan.cycle(tick, spacing)
        locked = locked or lock
    raise AssertionError("frame lock never lost")


def transmitted(pairs, stream):
    """Transmitted index of the stream's symbol in every pair, or None where the stream has no weight. The
    index is counted on across the period of content(), so the reads must not pause for half of it."""
    indices = []
    base, previous = 0, None
    for _, p in pairs:
        if not p["snr"][stream]:
            indices.append(None)
            continue
        index = index_of(p["symbols"][stream])
        if previous is not None and index < previous - 3721 // 2:
            base += 3721
        previous = index
        indices.append(base + index)
    return indices


def flag(p, bit):
    """DESKEW_STATUS bit when the pair left: TRACK_A 0, TRACK_B 1, PACE_B 2, ERROR_A 4, ERROR_B 5. A TRACK bit
    shows a stream with a read pointer and weight."""
    return bool(p["status"] >> bit & 1)


def issued_after(pairs, cycle):
    """Position of the first pair read after the cycle."""
    return next((n for n, (c, _) in enumerate(pairs) if c > cycle + READ_LATENCY), len(pairs))


def word_codes(plan, frame_length, ticks):
    """SNR code stored with each transmitted index of a stream: the lowest code of the data symbols of its
    word, or of all five in a word of UW symbols only. Words are counted from the first symbol received."""
    assert not plan.drops and not plan.inserts, "stored codes need a stream without slips"
    events = list(plan.events(frame_length, ticks))
    codes = {}
    for first in range(0, len(events) - WORD_SYMBOLS + 1, WORD_SYMBOLS):
        word = events[first:first + WORD_SYMBOLS]
        data = [snr for _, _, snr, position, _, _ in word if position >= UW_LENGTH]
        code = min(data or [snr for _, _, snr, _, _, _ in word])
        for tick, *_ in word:
            codes[tick - plan.delay] = code
    return codes


def counted(pairs, placed, codes, shift, start, stop=None):
    """Positions from start on, before stop, of the pairs that a pairing check of the placed stream counts, at
    most CHECK_PAIRS. A pair counts when the other stream has weight and the placed stream reads a word with a nonzero
    SNR code. The placed stream reads the other's transmitted index plus shift, which is 0 on the right side
    of N/2 and a frame either way on the wrong one."""
    indices = transmitted(pairs, 1 - placed)
    window = []
    for n in range(start, len(pairs) if stop is None else stop):
        if len(window) == CHECK_PAIRS:
            break
        if indices[n] is None:
            continue
        index = indices[n] + shift
        assert index in codes, f"{'AB'[placed]} read at cycle {pairs[n][0]} from symbol {index}, never received"
        if codes[index]:
            window.append(n)
    return window


def check_window(pairs, placed, start, codes, shift):
    """Positions of the CHECK_PAIRS pairs of a pairing check that starts at pair start."""
    window = counted(pairs, placed, codes, shift, start)
    assert len(window) == CHECK_PAIRS, f"{len(window)} pairs for a pairing check from pair {start} on"
    return window


def paired_from(pairs, start, name):
    """From start on, every pair has both weights and the same transmitted symbol in both halves."""
    for cycle, p in pairs[start:]:
        assert p["snr"][0] and p["snr"][1], f"{name}: pair at cycle {cycle} without both weights"
        indices = [index_of(symbol) for symbol in p["symbols"]]
        assert indices[0] == indices[1], f"{name}: pair at cycle {cycle} holds indices {indices[0]} and {indices[1]}"


def tracked_from(pairs, start, placed):
    """From start on, the placed stream's TRACK bit is set in every pair."""
    for cycle, p in pairs[start:]:
        assert flag(p, placed), f"TRACK_{'AB'[placed]} clear at cycle {cycle}, status 0x{p['status']:04x}"


def agreeing(placed, placement, plans, codes, expected):
    """The CHECK_PAIRS pairs that the check after a placement on the right side counts hold symbols whose signs agree
    in exactly the expected number of bits."""
    other = 1 - placed

    def check(pairs):
        indices = transmitted(pairs, other)
        window = check_window(pairs, placed, issued_after(pairs, placement), codes, 0)
        agree = sum(signs_shared(plans[other].symbols(indices[n]), plans[placed].symbols(indices[n]))
                    for n in window)
        print(f"  check from transmitted symbol {indices[window[0]]}: {agree} of {2 * CHECK_PAIRS} sign bits agree")
        assert agree == expected, f"{agree} sign bits agree in the check, expected {expected}"
    return check


def confirmed(placed, placement, codes, skipped=False):
    """A stream placed near N/2 at a UW end, on the right side, stays where it is placed with the other stream
    pacing. Up to the last pair of its check it has neither weight nor its TRACK bit. From the next pair on it
    has both, and every pair holds one transmitted index in both halves. With skipped, the check starts only
    after pairs in which the stream read words from before its frame lock."""
    other = 1 - placed
    name = "AB"[placed]

    def check(pairs):
        start = issued_after(pairs, placement)
        window = check_window(pairs, placed, start, codes, 0)
        for cycle, p in pairs[start:]:
            assert flag(p, 2) == bool(other), f"{name} paces at cycle {cycle}, status 0x{p['status']:04x}"
        for cycle, p in pairs[start:window[-1]]:
            assert not flag(p, placed), f"TRACK_{name} set at cycle {cycle} before its check passed"
        assert not any(p["snr"][placed] for _, p in pairs[start:window[-1] + 1]), f"{name} weighted during the check"
        assert window[-1] + 1 < len(pairs), "no pair after the check"
        paired_from(pairs, window[-1] + 1, name)
        tracked_from(pairs, window[-1] + 1, placed)
        if skipped:
            assert window[0] > start, f"{name} check counted the first pair after the placement"
        print(f"  {name} without weight in the {CHECK_PAIRS} pairs of its check, {window[0] - start} pairs skipped"
              f" before it, weighted from cycle {pairs[window[-1] + 1][0]}")
    return check


def moved(placed, placement, codes, frame_length, leads, passes=True, frame_start=False):
    """A stream placed near N/2 at a UW end whose first check fails: it was placed leading, with the other
    stream pacing, and is placed again trailing. The 170 pairs without weight follow the check at once, the
    stream paces from then on, and it has no weight in the CHECK_PAIRS pairs of its second check. After that
    check it has weight and its TRACK bit in every pair, or, when the check fails as well, it is dropped with
    its error flag. A stream that truly leads is read a frame ahead in the second check, one that trails a frame
    back in the first. When the first check begins at a frame's first data pair, which frame_start demands, the
    break comes at least MUTE_SYMBOLS data pairs into that frame, so the decoder's mute stays within it and the
    frame before is sent whole."""
    other = 1 - placed
    name = "AB"[placed]

    def check(pairs):
        start = issued_after(pairs, placement)
        first = check_window(pairs, placed, start, codes, 0 if leads else -frame_length)
        for cycle, p in pairs[start:first[-1] + 1]:
            assert not p["snr"][placed], f"{name} weighted at cycle {cycle} in the first check"
            assert not flag(p, placed), f"TRACK_{name} set at cycle {cycle} in the first check"
            assert flag(p, 2) == bool(other), f"{name} paces at cycle {cycle} in the first check"
        flush = pairs[first[-1] + 1:first[-1] + 1 + FLUSH_PAIRS]
        assert len(flush) == FLUSH_PAIRS, f"{len(flush)} pairs after the first check"
        assert flush[0][0] - pairs[first[-1]][0] <= 2 * READ_SPACING, "frame not ended at once after the check"
        for cycle, p in flush:
            assert not (p["snr"][0] or p["snr"][1]), f"pair with weight at cycle {cycle} after the first check"
            assert flag(p, 2) == bool(placed), f"{name} not pacing at cycle {cycle} after the first check"

        # break of the move against the start of the check's frame
        opening = max((n for n in range(first[-1] + 1) if pairs[n][1]["start"]), default=None)
        assert opening is not None, "no frame start before the end of the first check"
        assert opening == first[0] or not frame_start, \
            f"first check began {first[0] - opening} pairs after the first data pair of its frame"
        if opening == first[0]:
            into = first[-1] + 1 - opening
            assert into >= MUTE_SYMBOLS, f"break {into} data symbols after the first data symbol of the check's frame"
            print(f"  break of the move {into} data symbols into the frame of the first check")
        resumed = first[-1] + 1 + FLUSH_PAIRS
        second = check_window(pairs, placed, resumed, codes, frame_length if leads else 0)
        assert second[0] == resumed, f"{second[0] - first[-1] - 1} pairs without weight"
        for cycle, p in pairs[second[0]:second[-1] + 1]:
            assert not p["snr"][placed], f"{name} weighted at cycle {cycle} in the second check"
            assert flag(p, 2) == bool(placed), f"{name} not pacing at cycle {cycle} in the second check"
        for cycle, p in pairs[second[0]:second[-1]]:
            assert not flag(p, placed), f"TRACK_{name} set at cycle {cycle} in the second check"
        assert second[-1] + 1 < len(pairs), "no pair after the second check"
        after = pairs[second[-1] + 1]
        if passes:
            assert not flag(after[1], 4 + placed), f"error flag of {name} set"
            paired_from(pairs, second[-1] + 1, name)
            tracked_from(pairs, second[-1] + 1, placed)
            print(f"  {name} placed leading, then trailing, weighted from cycle {after[0]}")
        else:
            assert flag(after[1], 4 + placed) and not flag(after[1], placed), \
                f"{name} not dropped with its error flag at cycle {after[0]}, status 0x{after[1]['status']:04x}"
            print(f"  {name} placed leading, then trailing, dropped at cycle {after[0]}")
    return check


def unweighted(stream):
    """The stream has no weight in any pair."""
    def check(pairs):
        weighted = [cycle for cycle, p in pairs if p["snr"][stream]]
        assert not weighted, f"{'AB'[stream]} weighted from cycle {weighted[0]}"
    return check


def alone(stream):
    """From its first weighted pair on, the stream's pairs carry consecutive data symbols, and it lacks weight
    only in runs of exactly 170 pairs without any weight, where another stream's trailing placement ended the
    frame early."""
    def check(pairs):
        previous = None
        run = 0
        runs = 0
        for cycle, p in pairs:
            if p["snr"][stream]:
                index = index_of(p["symbols"][stream])
                if previous is not None:
                    step = (index - previous) % 3721
                    assert step in (1, 1 + 32), f"break at cycle {cycle}: {previous} -> {index}"
                assert run in (0, FLUSH_PAIRS), f"{run} pairs without weight before cycle {cycle}"
                runs += run > 0
                previous, run = index, 0
            elif previous is not None:
                assert not (p["snr"][0] or p["snr"][1]), f"{'AB'[stream]} without weight at cycle {cycle}"
                run += 1
        print(f"  {'AB'[stream]} decoded alone with {runs} frames ended early")
    return check


def takes_over(placed, placement, loss, codes, frame_length):
    """A stream that trails by nearly N/2 is placed leading, fails its first check a frame off and is placed
    again trailing. The other stream loses frame lock after the second check has counted some of its CHECK_PAIRS pairs,
    and the check ends there. The placed stream has neither weight nor its TRACK bit before the loss, and both
    in every pair read after it, with consecutive data symbols."""
    name = "AB"[placed]

    def check(pairs):
        start = issued_after(pairs, placement)
        after = issued_after(pairs, loss)
        assert start < after < len(pairs), "no pairs around the loss"
        first = check_window(pairs, placed, start, codes, -frame_length)
        assert first[-1] < after, "first check not over at the loss"
        second = counted(pairs, placed, codes, 0, first[-1] + 1, after)
        assert 0 < len(second) < CHECK_PAIRS, f"{len(second)} pairs of the second check before the loss"
        before = pairs[after - 1][1]
        assert flag(before, 2) == bool(placed) and not flag(before, placed), \
            f"{name} not trailing without weight before the loss, status 0x{before['status']:04x}"
        assert not any(p["snr"][placed] for _, p in pairs[start:after]), f"{name} weighted before the loss"
        tracked_from(pairs, after, placed)
        unbroken(placed, pairs[after][0], pairs[-1][0], frame_length)(pairs)
        print(f"  {name} weighted from cycle {pairs[after][0]}, the first pair after the loss at cycle {loss},"
              f" {len(second)} pairs into its second check")
    return check


def cut_early(placement):
    """A stream placed more than 32 symbols behind at a UW end ends the frame under way at once, even when
    the reads are still in the first 234 data symbols of a frame: the first pair without weight follows the
    placement within its 18 cycles and two read spacings, and fewer than 235 pairs since the frame's first data
    pair came before it."""
    def check(pairs):
        start = issued_after(pairs, placement)
        empty = [n for n in range(start, len(pairs)) if not (pairs[n][1]["snr"][0] or pairs[n][1]["snr"][1])]
        assert empty, "no pair without weight after the placement"
        cut = empty[0]
        delay = pairs[cut][0] - placement
        assert delay <= 18 + 2 * READ_SPACING, f"first pair without weight {delay} cycles after the placement"
        frame_starts = [n for n in range(cut) if pairs[n][1]["start"]]
        assert frame_starts, "no frame start before the cut"
        data = cut - frame_starts[-1]
        assert data <= 234, f"frame cut after {data} data symbols"
        print(f"  frame cut after {data} data symbols, {delay} cycles after the placement")
    return check


def held(last_cycle):
    """Up to the cycle every pair has a weight, so no frame was ended early."""
    def check(pairs):
        empty = [cycle for cycle, p in pairs if cycle <= last_cycle and not (p["snr"][0] or p["snr"][1])]
        assert not empty, f"pair without weight at cycle {empty[0]}"
        print(f"  no pair without weight up to cycle {last_cycle}")
    return check


def noise(index):
    """Symbol of another transmitted index, unrelated in sign to content(index)."""
    return content(index * 1597 + 811)


def marginal(locked, relocked):
    """Symbols that differ from content() in the sign of I at every even index of the CHECK_PAIRS from locked on
    and of the CHECK_PAIRS from relocked on, and in the sign of Q at one index among the first of them. The
    symbols from locked on then agree with content() in one sign bit fewer than CHECK_AGREE, those from relocked
    on in exactly CHECK_AGREE, and every other symbol in all."""
    def symbol(index):
        i, q = content(index)
        if any(first <= index < first + CHECK_PAIRS for first in (locked, relocked)) and index % 2 == 0:
            i = -1 - i
        if index == locked + CHECK_PAIRS // 2 - 1:
            q = -1 - q
        return i, q
    return symbol


def readings(skew, frame_length):
    """SKEW for a true skew B minus A in symbols: the nearest integer, halves up, and either sign at N/2."""
    half = frame_length // 2
    if abs(skew) == half:
        return (-half, half)
    return (math.floor(skew + 0.5),)


def scrambled(tick):
    """Pseudo-random interpolator phase from 0 to 254."""
    return (tick * 173 + 89) % 255


PENDING = []


def run_case(number):
    """Build one collected case in a worker and return its name, its report and whether its checks passed."""
    name = PENDING[number][1]
    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        try:
            build(*PENDING[number])
            passed = True
        except AssertionError as error:
            print(f"{name}: FAIL, {error}")
            passed = False
    return name, report.getvalue(), passed


def main():
    long_frame = 20368          # shortest frame with room for the full skew
    cases = []

    # B leads by the largest skew
    a, b = StreamPlan(dk.MAX_SKEW, 11, 1), StreamPlan(0, 7, 2)
    cases.append(("skew_b_leads", long_frame, [a, b], 2 * long_frame + dk.MAX_SKEW + 2000, SPACING))

    # A leads by the largest skew
    a, b = StreamPlan(0, 11, 3), StreamPlan(dk.MAX_SKEW, 7, 4)
    cases.append(("skew_a_leads", long_frame, [a, b], 2 * long_frame + dk.MAX_SKEW + 2000, SPACING))

    # one symbol lost on A, one gained on B
    short = 1200
    a, b = StreamPlan(250, 11, 5), StreamPlan(40, 7, 6)
    a.drops = [4 * short + 700]
    b.inserts = [6 * short + 300]
    cases.append(("slip", short, [a, b], 9 * short, SPACING))

    # The trailing stream A gains a symbol in five frames. Each gain moves its UW by one slot of a word, so one
    # UW step finds A's pointer on the last slot of a word, with the late UW end not yet written.
    a, b = StreamPlan(250, 11, 11), StreamPlan(40, 7, 12)
    a.inserts = [(4 + 2 * k) * short + 1100 for k in range(5)]
    cases.append(("trailing_late", short, [a, b], 15 * short, SPACING))

    # long blockage of the trailing stream B
    a, b = StreamPlan(100, 11, 7), StreamPlan(500, 7, 8)
    b.blocks = [(4 * short + 600, 10 * short)]
    cases.append(("trailing_blockage", short, [a, b], 15 * short, SPACING))

    # blockage of the leading stream A, short (flywheel holds) then long
    a, b = StreamPlan(100, 11, 9), StreamPlan(500, 7, 10)
    a.blocks = [(4 * short + 200, 4 * short + 450), (7 * short + 100, 13 * short)]
    cases.append(("leading_blockage", short, [a, b], 17 * short, SPACING))

    # Both streams lose frame lock at their first UW after a sample gap (miss limit 1), first with the gap in
    # the UW, so every pair read before the loss has weight, then with the gap among the data symbols
    a, b = StreamPlan(115, 11, 13, miss_limit=1), StreamPlan(100, 7, 14, miss_limit=1)
    a.gaps = b.gaps = [(4 * short + 120, 4 * short + 159), (8 * short + 715, 8 * short + 754)]
    cases.append(("both_lost", short, [a, b], 13 * short, SPACING))

    # A decoded alone for three frames, then B appears 297 symbols behind A and is placed beside it. The reads
    # wait for B, so the frame under way must end early instead of stalling.
    joining = 640
    a, b = StreamPlan(0, 11, 15), StreamPlan(297, 7, 16, acquire_at=3 * joining + 100)
    cases.append(("trailing_joins", joining, [a, b], 9 * joining, SPACING))

    # The cases at N/2 run at the chip's symbol period, because the reader converts the arrival difference
    # with it. The leading stream is placed last, half a symbol inside N/2, so the two writers' positions
    # differ by exactly N/2 at its UW end. Both streams take the same jitter, so two symbols of one tick
    # arrive exactly half a symbol apart. B leads by 527.5 symbols.
    half = 1056
    half_symbol = SYMBOL_CYCLES // 2
    a, b = StreamPlan(half // 2, 11, 17), StreamPlan(0, 7, 17, acquire_at=3 * half, offset=half_symbol)
    cases.append(("half_frame_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # A leads by 527.5 symbols
    a, b = StreamPlan(0, 11, 19, acquire_at=3 * half, offset=half_symbol), StreamPlan(half // 2, 7, 19)
    cases.append(("half_frame_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # B's symbols come in the same cycles as A's with the same phase, exactly N/2 (528 symbols) ahead. B is
    # placed leading and paired by its pairing check.
    a = StreamPlan(half // 2, 11, 21, phases=scrambled)
    b = StreamPlan(0, 7, 28, acquire_at=3 * half, phases=scrambled)
    cases.append(("half_frame_tie", half, [a, b], 6 * half, SYMBOL_CYCLES))

    # The same cycles, with the leader one phase step (1/1024 symbol) later, so it leads by 527.999 symbols
    a = StreamPlan(half // 2, 11, 22, phases=scrambled)
    b = StreamPlan(0, 7, 29, acquire_at=3 * half, phases=lambda tick: scrambled(tick) + 1)
    cases.append(("half_frame_phase_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 23, acquire_at=3 * half, phases=lambda tick: scrambled(tick) + 1)
    b = StreamPlan(half // 2, 7, 30, phases=scrambled)
    cases.append(("half_frame_phase_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # B comes a cycle after A, but A was strobed at the end of its sample (phase 255, 17.93 cycles) and B at
    # its start, so A arrived 16.93 cycles (0.235 symbol) after B and leads by 527.77 symbols. Both streams
    # come without jitter, as their fixed phases need. B is placed behind A at exactly N/2.
    a = StreamPlan(0, 11, 24, phases=lambda tick: 255, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 31, acquire_at=3 * half, offset=1, phases=lambda tick: 0, jitter=lambda tick: 0)
    cases.append(("half_frame_age", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The same streams with A placed last. The snapshot one cycle after A's UW end does not hold B's symbol of
    # the same sample yet, so the writers differ by N/2 + 1.
    a = StreamPlan(0, 11, 25, acquire_at=3 * half, phases=lambda tick: 255, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 32, offset=1, phases=lambda tick: 0, jitter=lambda tick: 0)
    cases.append(("half_frame_age_leader_last", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The leader's symbols come two cycles before the other stream's of the same sample, but the leader was
    # strobed late in its sample (phase 240, 16.88 cycles) and the other early (phase 7, 0.49 cycles), so the
    # leader arrived 14.38 cycles (0.2 symbol) later and leads by 527.80 symbols. The snapshot one cycle after
    # the leader's UW end sees the writers N/2 + 1 apart, which reduces to -N/2 + 1, and only the arrival
    # difference of 1.2 symbols puts the leader on the right side of N/2.
    a = StreamPlan(half // 2, 11, 26, phases=lambda tick: 7, jitter=lambda tick: 2)
    b = StreamPlan(0, 7, 33, acquire_at=3 * half, phases=lambda tick: 240, jitter=lambda tick: 0)
    cases.append(("half_frame_early_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 27, acquire_at=3 * half, phases=lambda tick: 240, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 34, phases=lambda tick: 7, jitter=lambda tick: 2)
    cases.append(("half_frame_early_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The pairing checks near N/2 take both streams' symbols in the same cycles, so the writers differ by the
    # skew. The stream placed last locks at its UW ending at transmitted index 4,255.
    steady = dict(phases=lambda tick: 0, jitter=lambda tick: 0)
    locked = 4 * half + UW_LENGTH

    # A leads by 525, at the edge of the band, and is placed right after its lock. Its symbols before the lock
    # are noise, which the check must skip to pass.
    a = StreamPlan(0, 11, 35, acquire_at=3 * half, symbols=lambda index: noise(index) if index < locked else
                   content(index), **steady)
    b = StreamPlan(525, 7, 36, **steady)
    cases.append(("near_check_pass", half, [a, b], 7 * half, SYMBOL_CYCLES))

    # B trails by 526, at the other edge of the band, so it is placed leading first and moved
    a = StreamPlan(0, 11, 37, **steady)
    b = StreamPlan(526, 7, 38, acquire_at=3 * half, **steady)
    cases.append(("near_check_move", half, [a, b], 7 * half, SYMBOL_CYCLES))

    # B leads by 527 with symbols unrelated to A's, so neither pairing passes at any of its UWs
    a = StreamPlan(527, 11, 39, **steady)
    b = StreamPlan(0, 7, 40, acquire_at=3 * half, symbols=noise, **steady)
    cases.append(("near_check_both_wrong", half, [a, b], 7 * half, SYMBOL_CYCLES))

    # B trails by 527, so its first check, a frame off, counts A's symbols 5,312 to 5,503 and its second check
    # starts at 5,504. A fades from 5,536 on, which stops that check, and drops lock after its UW ending at
    # 6,367 (miss limit 1).
    a = StreamPlan(0, 11, 41, miss_limit=1, **steady)
    a.blocks = [(5 * half + 256, 6 * half + 40)]
    b = StreamPlan(527, 7, 42, acquire_at=3 * half, **steady)
    cases.append(("near_check_other_lost", half, [a, b], 7 * half, SYMBOL_CYCLES))

    # B leads by 526. Its first 192 data symbols after the lock agree with A's in 287 sign bits. Its UW ending
    # at 6,367 is blocked, so it drops lock (miss limit 1) and locks again at 8,479, and its first 192 data
    # symbols after that agree in 288. Both checks then start at a known symbol, after the words from before
    # the lock.
    a = StreamPlan(526, 11, 43, **steady)
    b = StreamPlan(0, 7, 44, acquire_at=3 * half, miss_limit=1, symbols=marginal(locked, 8 * half + UW_LENGTH),
                   **steady)
    b.blocks = [(6 * half, 6 * half + UW_LENGTH)]
    cases.append(("near_check_threshold", half, [a, b], 10 * half, SYMBOL_CYCLES))

    # As trailing_late, A 210 symbols behind B, with both streams lost after a sample gap (miss limit 1). B is
    # placed alone when both lock again, and A, placed 210 behind in the first data symbols of that frame,
    # ends the frame at once.
    a, b = StreamPlan(250, 11, 45, miss_limit=1), StreamPlan(40, 7, 46, miss_limit=1)
    a.gaps = b.gaps = [(4 * short + 600, 4 * short + 639)]
    cases.append(("late_after_loss", short, [a, b], 9 * short, SPACING))

    if len(sys.argv) < 2:
        sys.exit("usage: generate.py OUTPUT_FOLDER [CASE ...]")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    only = sys.argv[2:]

    # placed stream, true skew B minus A in symbols, DESKEW_STATUS [7:0], and the writers' difference at the
    # placement (placed minus other, modulo N)
    half_frames = {
        "half_frame_b_leads": ("B", 527.5, 0x03, 528),
        "half_frame_a_leads": ("A", -527.5, 0x07, 528),
        "half_frame_tie": ("B", 528, 0x03, 528),
        "half_frame_phase_b_leads": ("B", 528 - 1 / 1024, 0x03, 528),
        "half_frame_phase_a_leads": ("A", -(528 - 1 / 1024), 0x07, 528),
        "half_frame_age": ("B", -527.77, 0x07, 528),
        "half_frame_age_leader_last": ("A", -527.77, 0x07, 529),
        "half_frame_early_b_leads": ("B", 527.80, 0x03, 529),
        "half_frame_early_a_leads": ("A", -527.80, 0x07, 529),
        "near_check_pass": ("A", -525, 0x07, 525),
        "near_check_move": ("B", -526, 0x07, 530),
        "near_check_threshold": ("B", 526, 0x23, 526),
    }

    # collect the cases and their checks
    for name, frame_length, plans, ticks, spacing in cases:
        if only and name not in only:
            continue
        checks = [flowing(spacing)]
        final = None
        snapshot = None
        if name in half_frames:
            placed, skew, flags, snapshot = half_frames[name]
            if placed:
                checks.append(half_frame(placed, frame_length))
            final = (readings(skew, frame_length), flags)
        if name == "trailing_blockage":
            lo = 20 + (4 * short + 700) * SPACING
            hi = 20 + (15 * short - 300) * SPACING
            checks.append(unbroken(0, lo, hi, frame_length))
        if name == "leading_blockage":
            lo = 20 + (4 * short) * SPACING
            hi = 20 + (15 * short) * SPACING
            checks.append(unbroken(1, lo, hi, frame_length))
            # A leads by 400: its blocked ticks 5,000..5,250 carry indices 4,900..5,150, and the weight comes
            # back with the UW ending at index 6,031, and the data symbols that share a word with that UW
            # take their own weight
            checks.append(stored_weight(4000, 7000, (4895, 4900), (5999, 6035), frame_length))
        if name == "both_lost":
            checks.append(flushed(20 + (4 * short) * SPACING, 20 + (6 * short) * SPACING, FLUSH_PAIRS))
            checks.append(drained)
        placements = [uw_ends(plan, frame_length, ticks, spacing) for plan in plans]
        if name == "half_frame_tie":
            codes = word_codes(plans[1], frame_length, ticks)
            checks.append(confirmed(1, placements[1][0], codes))
        if name == "half_frame_age":
            codes = word_codes(plans[1], frame_length, ticks)
            checks.append(moved(1, placements[1][0], codes, frame_length, leads=False))
        if name == "near_check_move":
            codes = word_codes(plans[1], frame_length, ticks)
            checks.append(moved(1, placements[1][0], codes, frame_length, leads=False, frame_start=True))
        if name == "near_check_pass":
            codes = word_codes(plans[0], frame_length, ticks)
            checks += [agreeing(0, placements[0][0], plans, codes, 2 * CHECK_PAIRS),
                       confirmed(0, placements[0][0], codes, skipped=True)]
        if name == "near_check_both_wrong":
            codes = word_codes(plans[1], frame_length, ticks)
            checks += [moved(1, placements[1][0], codes, frame_length, leads=True, passes=False), unweighted(1),
                       alone(0)]
        if name == "near_check_other_lost":
            codes = word_codes(plans[1], frame_length, ticks)
            loss = lock_lost(plans[0], frame_length, ticks, spacing)
            checks.append(takes_over(1, placements[1][0], loss, codes, frame_length))
        if name == "near_check_threshold":
            codes = word_codes(plans[1], frame_length, ticks)
            loss = lock_lost(plans[1], frame_length, ticks, spacing)
            first = placements[1][0]
            second = [cycle for cycle in placements[1] if cycle > loss][0]
            checks += [agreeing(1, first, plans, codes, CHECK_AGREE - 1),
                       moved(1, first, codes, frame_length, leads=True, passes=False),
                       agreeing(1, second, plans, codes, CHECK_AGREE), confirmed(1, second, codes, skipped=True)]
        if name == "late_after_loss":
            loss = lock_lost(plans[0], frame_length, ticks, spacing)
            relock = [cycle for cycle in placements[0] if cycle > loss][0]
            checks += [flushed(relock - 40 * spacing, relock + 150 * spacing, FLUSH_PAIRS), cut_early(relock)]
        if name == "trailing_late":
            checks.append(held(20 + 4 * short * SPACING))
        PENDING.append((folder, name, frame_length, plans, ticks, spacing, checks, final, snapshot))

    # Build the cases in parallel. A case whose own checks fail keeps its vectors, and run.sh counts it as
    # failed.
    jobs = int(os.environ.get("GENERATE_JOBS", min(4, os.cpu_count() or 1)))
    failures = []
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for name, report, passed in pool.imap_unordered(run_case, range(len(PENDING))):
            print(report, end="", flush=True)
            if not passed:
                failures.append(name)

    with open(os.path.join(folder, "failures"), "w") as out:
        out.writelines(f"{name}\n" for name in failures)
    if failures:
        sys.exit(f"checks failed in {len(failures)} cases: {' '.join(failures)}")


if __name__ == "__main__":
    main()
