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
READ_SPACING = 24
READ_LATENCY = 3
FLUSH_PAIRS = 170     # pairs without weight after the last stream is lost or a placement far behind
MUTE_SYMBOLS = 128    # data symbols of the decoder's 192-step mute before a break
TAKE_EFFECT = 2       # cycles from a reported decision to the last read without its weight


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


def build(folder, name, frame_length, plans, ticks, spacing, checks=(), final=None, snapshot=None, alike=None):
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
    idle = [dict(valid=0, lock=False, start=0), dict(valid=0, lock=True, start=0)]
    for cycle in range(last):
        slot = schedule.get(cycle)
        inputs = []
        for n in range(2):
            entry = slot[n] if slot else None
            if entry is None:
                inputs.append(idle[locks[n]])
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
    alike = alike or (lambda a, b: a == b)
    differ = [p for p in both if not alike(*p["symbols"])]
    assert all(index_of(p["symbols"][0]) in windows or index_of(p["symbols"][1]) in windows for p in differ), \
        "halves differ"
    for check in checks:
        check(pairs, model)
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
    def check(pairs, model):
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
    def check(pairs, model):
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
    def check(pairs, model):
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


def drained(pairs, model):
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
    def check(pairs, model):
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
    def check(pairs, model):
        both = [p for _, p in pairs if p["snr"][0] and p["snr"][1]]
        assert len(both) > frame_length, f"{len(both)} pairs with both weights"
        print(f"  {placed} placed beside the other, {len(both)} pairs with both weights")
    return check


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


def flag(p, bit):
    """DESKEW_STATUS bit when the pair left: TRACK_A 0, TRACK_B 1, PACE_B 2, ERROR_A 4, ERROR_B 5. A TRACK bit
    shows a stream with a read pointer and weight."""
    return bool(p["status"] >> bit & 1)


def issued_after(pairs, cycle):
    """Position of the first pair read after the cycle."""
    return next((n for n, (c, _) in enumerate(pairs) if c > cycle + READ_LATENCY), len(pairs))


def paired_from(pairs, start, name, alike=None):
    """From start on, every pair has both weights and the same transmitted symbol in both halves."""
    for cycle, p in pairs[start:]:
        assert p["snr"][0] and p["snr"][1], f"{name}: pair at cycle {cycle} without both weights"
        indices = [index_of(symbol) for symbol in p["symbols"]]
        same = alike(*p["symbols"]) if alike else indices[0] == indices[1]
        assert same, f"{name}: pair at cycle {cycle} holds indices {indices[0]} and {indices[1]}"


def tracked_from(pairs, start, placed):
    """From start on, the placed stream's TRACK bit is set in every pair."""
    for cycle, p in pairs[start:]:
        assert flag(p, placed), f"TRACK_{'AB'[placed]} clear at cycle {cycle}, status 0x{p['status']:04x}"


def beside(model, stream):
    """Cycle and snapshot of each placement of the stream beside the other one."""
    return [(cycle, snap) for cycle, n, snap in model.placements if n == stream and snap["other"]]


def leading(snap):
    return snap["lambda"] > snap["other_lag"]


def distance_of(snap, model):
    return dk.half_distance(snap["skew"], snap["offset"], model.frame_length)


def placed_near(model, stream, distance=None):
    """The stream's first placement beside the other: near N/2, leading, and at the given distance."""
    cycle, snap = beside(model, stream)[0]
    found = distance_of(snap, model)
    assert snap["near"] and leading(snap), \
        f"{'AB'[stream]} placed {'near' if snap['near'] else 'not near'}, lag {snap['lambda']}, distance {found}"
    assert distance is None or found == distance, f"distance {found} at the placement, expected {distance}"
    print(f"  {'AB'[stream]} placed leading near N/2 at cycle {cycle}, distance {found}")
    return cycle, snap


def decisions_after(model, cycle):
    return [(c, b_leads) for c, b_leads in model.check.decisions if c > cycle]


def waiting(pairs, first, last, stream, paces):
    """In the pairs from first to last the stream has no weight and its TRACK bit is clear (but in the last,
    which can leave after the decision took effect), and PACE_B is as given."""
    name = "AB"[stream]
    for cycle, p in pairs[first:last]:
        assert not p["snr"][stream], f"{name} weighted at cycle {cycle} before a decision"
        assert flag(p, 2) == paces, f"PACE_B {int(flag(p, 2))} at cycle {cycle}"
    for cycle, p in pairs[first:last - 1]:
        assert not flag(p, stream), f"TRACK_{name} set at cycle {cycle} before a decision"


def first_weight(pairs, start, stream):
    return next((n for n in range(start, len(pairs)) if pairs[n][1]["snr"][stream]), len(pairs))


def at_once(stream, leads, distance=None):
    """The stream is placed beside the other within three symbols of N/2, but outside the quarter symbol
    band, on the side that the arrival difference gives. It has its TRACK bit from the first pair read after
    the placement on, and its weight within a frame, as soon as it reads words stored after its lock. From
    then on every pair with weight carries its weight."""
    name = "AB"[stream]

    def check(pairs, model):
        cycle, snap = beside(model, stream)[0]
        found = distance_of(snap, model)
        assert dk.near_half(snap["skew"], model.frame_length), f"{name} placed at {snap['skew']}, not near N/2"
        assert not snap["near"], f"{name} placed near N/2 at distance {found}"
        assert distance is None or found == distance, f"distance {found} at the placement, expected {distance}"
        assert leading(snap) == leads, f"{name} placed {'trailing' if leads else 'leading'}"
        start = issued_after(pairs, cycle)
        tracked_from(pairs, start, stream)
        weight = first_weight(pairs, start, stream)
        assert weight - start <= model.frame_length + FLUSH_PAIRS, f"{name} without weight after its placement"
        weighted = [(c, p) for c, p in pairs[weight:] if p["snr"][0] or p["snr"][1]]
        assert all(p["snr"][stream] for _, p in weighted), f"{name} without weight after its first weighted pair"
        print(f"  {name} placed {'leading' if leads else 'trailing'} at distance {found}, weighted from cycle"
              f" {pairs[weight][0]}")
    return check


def confirmed(stream, distance=None, alike=None):
    """A stream placed leading near N/2 waits without weight or TRACK bit, with the other stream pacing,
    until the pairing check reports the stream leading. That decision takes effect at once, whatever the read
    position: from the first pair read after it the stream has both, and every pair holds one transmitted
    index in both halves."""
    name = "AB"[stream]
    other = 1 - stream

    def check(pairs, model):
        cycle, snap = placed_near(model, stream, distance)
        decisions = decisions_after(model, cycle)
        assert decisions, "no decision after the placement"
        decided, b_leads = decisions[0]
        assert b_leads == bool(stream), f"{'AB'[b_leads]} found leading"
        start = issued_after(pairs, cycle)
        weight = first_weight(pairs, start, stream)
        assert weight < len(pairs), f"{name} never weighted"
        assert weight == issued_after(pairs, decided + TAKE_EFFECT), \
            f"{name} weighted at cycle {pairs[weight][0]}, not from the first pair read after the decision"
        waiting(pairs, start, weight, stream, bool(other))
        paired_from(pairs, weight, name, alike)
        tracked_from(pairs, weight, stream)
        print(f"  decision at cycle {decided}, {name} weighted from cycle {pairs[weight][0]}")
    return check


def moved(stream, distance=None, outside=False, last=None):
    """A stream placed leading near N/2 whose pairing check finds the other stream leading is placed again
    trailing, once, and with weight. The 170 pairs without weight follow at once, at least MUTE_SYMBOLS data
    pairs into the frame, so the decoder's mute before the break stays within that frame. From the first pair
    after them the stream paces with weight and its TRACK bit, no further decision comes, and up to the cycle
    last every pair holds one transmitted index in both halves. No ERROR flag is ever set. With outside, the
    move's snapshot lies outside the quarter symbol band."""
    name = "AB"[stream]
    other = 1 - stream

    def check(pairs, model):
        cycle, snap = placed_near(model, stream, distance)
        decisions = decisions_after(model, cycle)
        assert decisions and decisions[0][1] == bool(other), f"first decision {decisions[:1]}"
        again = [(c, s) for c, s in beside(model, stream) if c > decisions[0][0]]
        assert len(again) == 1, f"{name} placed {len(again)} times after the first decision"
        moved_at, moved_snap = again[0]
        found = distance_of(moved_snap, model)
        assert moved_snap["force"] and not moved_snap["near"] and not leading(moved_snap), \
            f"{name} placed again at lag {moved_snap['lambda']}, {'' if moved_snap['near'] else 'not '}near"
        if outside:
            assert dk.near_half(moved_snap["skew"], model.frame_length) and abs(found) >= dk.NEAR_UNITS, \
                f"move at distance {found}, expected outside the quarter symbol band"
        start = issued_after(pairs, cycle)
        flush = issued_after(pairs, moved_at)
        waiting(pairs, start, flush, stream, bool(other))

        # pairs without weight of the move, against the start of their frame
        weightless = pairs[flush:flush + FLUSH_PAIRS]
        assert len(weightless) == FLUSH_PAIRS, f"{len(weightless)} pairs after the move"
        assert not any(p["snr"][0] or p["snr"][1] for _, p in weightless), "pair with weight in the move's break"
        assert weightless[0][0] - moved_at <= 2 * READ_SPACING, "frame not ended at once after the move"
        opening = max((n for n in range(flush) if pairs[n][1]["start"]), default=None)
        assert opening is not None, "no frame start before the move"
        into = flush - opening
        assert into >= MUTE_SYMBOLS, f"break {into} data symbols into its frame"

        # check weight and pacing right after the break, and that nothing decides again
        weight = flush + FLUSH_PAIRS
        assert weight < len(pairs) and pairs[weight][1]["snr"][stream], f"{name} without weight after the move"
        assert flag(pairs[weight][1], 2) == bool(stream), f"{name} not pacing after the move"
        assert not decisions_after(model, moved_at), "a decision after the move"
        end = len(pairs) if last is None else next((n for n, (c, _) in enumerate(pairs) if c > last), len(pairs))
        paired_from(pairs[:end], weight, name)
        tracked_from(pairs, weight, stream)
        errors = [c for c, p in pairs if flag(p, 4) or flag(p, 5)]
        assert not errors, f"ERROR flag set at cycle {errors[0]}"
        print(f"  moved {into} data symbols into a frame at distance {found}, weighted from cycle"
              f" {pairs[weight][0]}")
    return check


def blind(stream, leads, renewed_leads=None):
    """The stream is placed beside the other while the other's newest symbol has no SNR code, on the side
    that the timing gives, or leading within the quarter symbol band, and without waiting for a check. It has
    its weight within a frame and keeps it in every pair with weight to the end. The other has neither weight
    nor TRACK bit until it is placed again at its first UW with an SNR code, not blind, and on the given
    side when that is outside the quarter symbol band."""
    name = "AB"[stream]
    other = 1 - stream

    def check(pairs, model):
        cycle, snap = beside(model, stream)[0]
        assert snap["blind"] and not snap["near"], \
            f"{name} placed {'' if snap['blind'] else 'not '}blind, {'' if snap['near'] else 'not '}near"
        assert leading(snap) == leads, f"{name} placed {'leading' if leading(snap) else 'trailing'}"
        start = issued_after(pairs, cycle)
        weight = first_weight(pairs, start, stream)
        assert weight - start <= model.frame_length + FLUSH_PAIRS, f"{name} without weight after its placement"
        again = [(c, s) for c, s in beside(model, other) if c > cycle]
        assert again, f"{'AB'[other]} not placed again"
        renewed, renewed_snap = again[0]
        assert not renewed_snap["blind"], f"{'AB'[other]} placed again blind"
        if renewed_leads is not None:
            assert not renewed_snap["near"] and leading(renewed_snap) == renewed_leads, \
                f"{'AB'[other]} placed again {'leading' if leading(renewed_snap) else 'trailing'}" \
                f"{', near' if renewed_snap['near'] else ''}"
        for c, p in pairs[start:issued_after(pairs, renewed)]:
            assert not p["snr"][other] and not flag(p, other), \
                f"{'AB'[other]} weighted at cycle {c} before it was placed again, status 0x{p['status']:04x}"
        for c, p in pairs[weight:]:
            assert p["snr"][stream] or not p["snr"][other], f"{name} without weight at cycle {c}"
        print(f"  {name} placed blind {'leading' if leads else 'trailing'} at cycle {cycle}, weighted from cycle"
              f" {pairs[weight][0]}, {'AB'[other]} placed again at cycle {renewed}")
    return check


def handed_over(stream, block):
    """The stream waits for its pairing check, the other fades at the given cycle before a decision, and the
    stream has its TRACK bit from the second pair read after the other's first symbol without SNR code on,
    and its weight in every pair from the first that reads a symbol it stored with frame lock. The check
    never decided before."""
    name = "AB"[stream]

    def check(pairs, model):
        cycle, _ = placed_near(model, stream)
        assert not decisions_after(model, cycle - 1) or decisions_after(model, cycle - 1)[0][0] > block, \
            "a decision before the fade"
        start = issued_after(pairs, block) + 1
        waiting(pairs, issued_after(pairs, cycle), start - 1, stream, bool(1 - stream))
        tracked_from(pairs, start, stream)
        weight = first_weight(pairs, start, stream)
        assert weight < len(pairs), f"{name} never weighted"
        for c, p in pairs[weight:]:
            assert p["snr"][stream] or not p["snr"][1 - stream], f"{name} without weight at cycle {c}"
        print(f"  {name} tracked from cycle {pairs[start][0]} after the other faded at cycle {block}, weighted"
              f" from cycle {pairs[weight][0]}")
    return check


def undecided(stream, windows):
    """The stream is placed leading near N/2, at least the given number of windows end without a decision,
    and it never has weight or its TRACK bit."""
    name = "AB"[stream]

    def check(pairs, model):
        cycle, _ = placed_near(model, stream)
        ended = model.check.windows
        assert len(ended) >= windows, f"{len(ended)} windows ended"
        assert not any(found for _, _, found in ended) and not model.check.decisions, "a window decided"
        waiting(pairs, issued_after(pairs, cycle), len(pairs), stream, bool(1 - stream))
        totals = sorted({total for _, total, _ in ended})
        print(f"  {len(ended)} windows without a decision, disagreements (A, B) {totals}")
    return check


def threshold(short, exact):
    """Windows whose disagreements (A, B) are short end without a decision, and the first deciding window
    has exactly the given ones."""
    def check(pairs, model):
        ended = model.check.windows
        deciding = [k for k, (_, _, found) in enumerate(ended) if found]
        assert deciding, "no window decided"
        before = ended[:deciding[0]]
        assert before and all(total == short for _, total, _ in before), \
            f"windows before the decision {[total for _, total, _ in before]}"
        assert ended[deciding[0]][1] == exact, f"deciding window {ended[deciding[0]][1]}"
        print(f"  {len(before)} windows at {short} without a decision, then one at {exact}")
    return check


def part_decides(stream):
    """Windows end without a decision until one of them holds enough disagreements of the part of the frames
    that differs, and the other stream disagrees in none."""
    def check(pairs, model):
        ended = model.check.windows
        deciding = [k for k, (_, _, found) in enumerate(ended) if found]
        assert deciding, "no window decided"
        before = [total for _, total, _ in ended[:deciding[0]]]
        found = ended[deciding[0]][1]
        assert (0, 0) in before, f"no window without disagreements before the decision: {before}"
        assert found[1 - stream] == 0 and found[stream] >= dk.CHECK_MARGIN, f"deciding window {found}"
        print(f"  windows before the decision {before}, deciding window {found}")
    return check


def cancelled(seen):
    """A window decides, and a counted jump of a frame position comes while the decision waits for a UW end
    of both streams, with the UW ends of A and B seen so far as given, and drops it. Counting starts again
    N/2 + 8 of A's symbols after the jump, and a later window decides."""
    def check(pairs, model):
        ended = model.check.windows
        deciding = [cycle for cycle, _, found in ended if found]
        cancels = model.check.cancels
        assert len(deciding) >= 2 and cancels, f"windows deciding at {deciding}, cancels at {cancels}"
        cancel, uw_seen = cancels[0]
        assert deciding[0] < cancel < deciding[1], "cancel not between two deciding windows"
        assert uw_seen == seen, f"UW ends {uw_seen} seen at the cancel, expected {seen}"
        assert (cancel, 0, True) in model.check.jumps or (cancel, 1, True) in model.check.jumps, "no counted jump"
        assert not [c for c, _ in model.check.decisions if c < deciding[1]], "decision before the second window"
        restart = next(c for c, on in model.check.counting_changes if on and c > cancel)
        quiet = (model.frame_length // 2 + dk.QUIET_EXTRA) * SYMBOL_CYCLES
        assert abs(restart - cancel - quiet) <= SYMBOL_CYCLES, \
            f"counting again {restart - cancel} cycles after the jump"
        print(f"  window decided at cycle {deciding[0]}, dropped at {cancel} with UW ends {uw_seen}, counting again"
              f" at {restart}, decided again at {deciding[1]}")
    return check


def counted(stream):
    """The stream's frame positions jump at a UW end whose symbol carries an SNR code and whose previous symbol
    does not, as after a fade with frame lock held. The jump counts: the windows stop, counting starts again
    only after N/2 + 8 of A's symbols, and the first window after that decides."""
    name = "AB"[stream]

    def check(pairs, model):
        placed, _ = beside(model, stream)[0]
        jumps = [(c, counted) for c, n, counted in model.check.jumps if n == stream and c > placed]
        assert len(jumps) == 1 and jumps[0][1], f"jumps of {name} after its placement: {jumps}"
        jump = jumps[0][0]
        changes = model.check.counting_changes
        stopped = [c for c, on in changes if not on and c >= jump]
        assert stopped and stopped[0] <= jump + 1, f"counting changed at {changes[-4:]}, jump at {jump}"
        resumed = [c for c, on in changes if on and c > stopped[0]]
        assert resumed, f"counting never resumed after the jump at {jump}"
        ended = [cycle for cycle, _, winner in model.check.windows if cycle > jump and winner]
        assert ended and ended[0] > resumed[0], f"windows ended at {ended[:3]}, counting resumed at {resumed[0]}"
        print(f"  {name} jumped at cycle {jump}, counting stopped and resumed at cycle {resumed[0]}, first window"
              f" after it decided at cycle {ended[0]}")
    return check


def takes_over(stream, loss, frame_length):
    """A stream placed leading near N/2 is moved by its check and placed again trailing with weight. The
    other stream then fades and loses frame lock. The stream keeps its weight and TRACK bit in every pair from
    the move on, with consecutive data symbols, and paces alone after the loss."""
    name = "AB"[stream]
    other = 1 - stream

    def check(pairs, model):
        moves = [c for c, snap in beside(model, stream) if snap["force"]]
        assert moves and moves[0] < loss, f"{name} not moved before the loss"
        weight = first_weight(pairs, issued_after(pairs, moves[0]), stream)
        after = issued_after(pairs, loss)
        assert weight < after < len(pairs), "no pairs around the loss"
        tracked_from(pairs, weight, stream)
        unbroken(stream, pairs[weight][0], pairs[-1][0], frame_length)(pairs, model)
        for cycle, p in pairs[after:]:
            assert flag(p, 2) == bool(stream) and not flag(p, other), \
                f"{name} not alone after the loss at cycle {cycle}, status 0x{p['status']:04x}"
        print(f"  {name} weighted from cycle {pairs[weight][0]}, alone from the first pair after the loss at"
              f" cycle {loss}")
    return check


def frame_off(stream, first):
    """From the given cycle on, pairs with both weights hold in the stream's half the symbol a frame after
    the other half's, because nothing checks the pairing again after a move."""
    def check(pairs, model):
        later = [(c, p) for c, p in pairs if c > first and p["snr"][0] and p["snr"][1]]
        assert later, "no pairs with both weights"
        steps = {(index_of(p["symbols"][stream]) - index_of(p["symbols"][1 - stream])) % 3721 for _, p in later}
        assert steps == {model.frame_length}, f"halves {sorted(steps)} apart"
        print(f"  {len(later)} pairs a frame off from cycle {later[0][0]}")
    return check


def cut_early(placement):
    """A stream placed more than 32 symbols behind at a UW end ends the frame under way at once, even when
    the reads are still in the first 234 data symbols of a frame: the first pair without weight follows the
    placement within its 18 cycles and two read spacings, and fewer than 235 pairs since the frame's first data
    pair came before it."""
    def check(pairs, model):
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
    def check(pairs, model):
        empty = [cycle for cycle, p in pairs if cycle <= last_cycle and not (p["snr"][0] or p["snr"][1])]
        assert not empty, f"pair without weight at cycle {empty[0]}"
        print(f"  no pair without weight up to cycle {last_cycle}")
    return check


def noise(index):
    """Symbol of another transmitted index, unrelated in sign to content(index)."""
    return content(index * 1597 + 811)


def repeating(frame_length, part=None):
    """Frames that repeat exactly, each symbol that of its frame position. Within part, a range of frame
    positions, every other frame has both signs turned."""
    def symbol(index):
        position = index % frame_length
        i, q = content(position)
        if part is not None and part[0] <= position < part[1] and index // frame_length % 2:
            i, q = -1 - i, -1 - q
        return i, q
    return symbol


def marked(frame_length, switch, receiver=False):
    """Frames that repeat but for sign marks turned in every other frame: the signs of I and Q at positions 0
    and 8 modulo 32 and of I at 24 modulo 32, 40 sign bits in any 256 positions of a frame of a multiple of
    256. Before the transmitted index switch the Q mark at positions 0 modulo 256 is left out, one sign bit
    fewer. With receiver, the stream also turns Q at positions 16 modulo 32, 8 sign bits in any 256
    positions."""
    def symbol(index):
        position = index % frame_length
        i, q = content(position)
        turn_i = turn_q = False
        if index // frame_length % 2:
            turn_i = position % 32 in (0, 8, 24)
            turn_q = position % 32 in (0, 8) and (index >= switch or position % 256 != 0)
        if receiver and position % 32 == 16:
            turn_q = True
        return (-1 - i if turn_i else i), (-1 - q if turn_q else q)
    return symbol


def q_turned(a_symbol, b_symbol):
    """The halves hold one symbol, or A's has the sign of Q turned."""
    return a_symbol == b_symbol or a_symbol == (b_symbol[0], -1 - b_symbol[1])


def frame_after(frame_length):
    """The halves hold one symbol, or B's holds the symbol a frame after A's."""
    def alike(a_symbol, b_symbol):
        return a_symbol == b_symbol or (index_of(b_symbol) - index_of(a_symbol)) % 3721 == frame_length
    return alike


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
    # arrive exactly half a symbol apart. B leads by 527.5 symbols, outside the quarter symbol band, and the
    # arrival difference places it leading with weight at once.
    half = 1056
    half_symbol = SYMBOL_CYCLES // 2
    a, b = StreamPlan(half // 2, 11, 17), StreamPlan(0, 7, 17, acquire_at=3 * half, offset=half_symbol)
    cases.append(("half_frame_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # A leads by 527.5 symbols
    a, b = StreamPlan(0, 11, 19, acquire_at=3 * half, offset=half_symbol), StreamPlan(half // 2, 7, 19)
    cases.append(("half_frame_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The same with the placed stream trailing, B by 527.5 symbols and then A. The snapshot holds the other
    # stream's symbol of the sample before, so the writers are N/2 - 1 apart.
    a, b = StreamPlan(0, 11, 51, offset=half_symbol), StreamPlan(half // 2, 7, 51, acquire_at=half)
    cases.append(("half_frame_b_trails", half, [a, b], 9 * half // 2, SYMBOL_CYCLES))
    a, b = StreamPlan(half // 2, 11, 52, acquire_at=half), StreamPlan(0, 7, 52, offset=half_symbol)
    cases.append(("half_frame_a_trails", half, [a, b], 9 * half // 2, SYMBOL_CYCLES))

    # B's symbols come in the same cycles as A's, 527 symbols ahead, but A was strobed at the end of its sample
    # (phase 255) and B at its start, so B leads by 527.25 symbols. The writers are N/2 - 1 apart, on the
    # other side of N/2 from the cases above, and 0.75 symbol from N/2. Then the same with A leading.
    a = StreamPlan(527, 11, 57, phases=lambda tick: 255, jitter=lambda tick: 0)
    b = StreamPlan(0, 7, 58, acquire_at=half, phases=lambda tick: 0, jitter=lambda tick: 0)
    cases.append(("half_frame_below_b_leads", half, [a, b], 9 * half // 2, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 59, acquire_at=half, phases=lambda tick: 0, jitter=lambda tick: 0)
    b = StreamPlan(527, 7, 60, phases=lambda tick: 255, jitter=lambda tick: 0)
    cases.append(("half_frame_below_a_leads", half, [a, b], 9 * half // 2, SYMBOL_CYCLES))

    # B's symbols come in the same cycles as A's with the same phase, exactly N/2 (528 symbols) ahead. B is
    # placed leading and paired by its pairing check.
    a = StreamPlan(half // 2, 11, 21, phases=scrambled)
    b = StreamPlan(0, 7, 28, acquire_at=3 * half, phases=scrambled)
    cases.append(("half_frame_tie", half, [a, b], 15 * half // 2, SYMBOL_CYCLES))

    # The same cycles, with the leader one phase step (1/1024 symbol) later, so it leads by 527.999 symbols
    a = StreamPlan(half // 2, 11, 22, phases=scrambled)
    b = StreamPlan(0, 7, 29, acquire_at=3 * half, phases=lambda tick: scrambled(tick) + 1)
    cases.append(("half_frame_phase_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 23, acquire_at=3 * half, phases=lambda tick: scrambled(tick) + 1)
    b = StreamPlan(half // 2, 7, 30, phases=scrambled)
    cases.append(("half_frame_phase_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # B comes a cycle after A, but A was strobed at the end of its sample (phase 255, 17.93 cycles) and B at
    # its start, so A arrived 16.93 cycles (0.235 symbol) after B and leads by 527.77 symbols. Both streams
    # come without jitter, as their fixed phases need. B trails 0.23 symbol inside N/2, within the quarter
    # symbol band, so it is placed leading and moved by its pairing check, after which it trails with weight.
    a = StreamPlan(0, 11, 24, phases=lambda tick: 255, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 31, acquire_at=3 * half, offset=1, phases=lambda tick: 0, jitter=lambda tick: 0)
    cases.append(("half_frame_age", half, [a, b], 19 * half // 2, SYMBOL_CYCLES))

    # The same streams with A placed last. The snapshot one cycle after A's UW end does not hold B's symbol of
    # the same sample yet, so the writers differ by N/2 + 1.
    a = StreamPlan(0, 11, 25, acquire_at=3 * half, phases=lambda tick: 255, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 32, offset=1, phases=lambda tick: 0, jitter=lambda tick: 0)
    cases.append(("half_frame_age_leader_last", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The leader's symbols come two cycles before the other stream's of the same sample, but the leader was
    # strobed late in its sample (phase 240, 16.88 cycles) and the other early (phase 7, 0.49 cycles), so the
    # leader arrived 14.38 cycles (0.2 symbol) later and leads by 527.80 symbols. The snapshot one cycle after
    # the leader's UW end sees the writers N/2 + 1 apart, which reduces to -N/2 + 1. The arrival difference of
    # 1.2 symbols puts the leader 0.2 symbol below N/2, within the quarter symbol band, so it is placed leading
    # and waits for its pairing check.
    a = StreamPlan(half // 2, 11, 26, phases=lambda tick: 7, jitter=lambda tick: 2)
    b = StreamPlan(0, 7, 33, acquire_at=3 * half, phases=lambda tick: 240, jitter=lambda tick: 0)
    cases.append(("half_frame_early_b_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 27, acquire_at=3 * half, phases=lambda tick: 240, jitter=lambda tick: 0)
    b = StreamPlan(half // 2, 7, 34, phases=lambda tick: 7, jitter=lambda tick: 2)
    cases.append(("half_frame_early_a_leads", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # The pairing checks take both streams' symbols in the same cycles with the same phase, so the writers
    # differ by exactly N/2 at the placement and the arrival difference is 0. The stream placed last locks at
    # its UW ending at transmitted index 2,143, and the one that trails by N/2 is placed leading first.
    steady = dict(phases=lambda tick: 0, jitter=lambda tick: 0)
    locked = 2 * half + UW_LENGTH

    # A leads and is placed right after its lock. Its symbols before the lock are noise, which B's probes
    # read from A's buffer for half a frame and must skip.
    a = StreamPlan(0, 11, 35, acquire_at=half, symbols=lambda index: noise(index) if index < locked else
                   content(index), **steady)
    b = StreamPlan(half // 2, 7, 36, **steady)
    cases.append(("near_check_pass", half, [a, b], 11 * half // 2, SYMBOL_CYCLES))

    # B trails, so its check moves it, and it has weight as soon as it trails
    a = StreamPlan(0, 11, 37, **steady)
    b = StreamPlan(half // 2, 7, 38, acquire_at=half, **steady)
    cases.append(("near_check_move", half, [a, b], 15 * half // 2, SYMBOL_CYCLES))

    # B leads, but up to transmitted index 5,280 it sends A's symbols of the frame before. Its check finds A
    # leading, so B is moved and combined with weight as it trails. Nothing checks it again, and from index
    # 5,280 on its half of a pair holds the symbol a frame after A's.
    a = StreamPlan(half // 2, 11, 39, **steady)
    b = StreamPlan(0, 7, 40, acquire_at=half, symbols=lambda index: content(index - half) if index < 5 * half else
                   content(index), **steady)
    both_wrong_switch = (b.cycle(5 * half, SYMBOL_CYCLES), b.cycle(5 * half + UW_LENGTH, SYMBOL_CYCLES))
    cases.append(("near_check_both_wrong", half, [a, b], 6 * half, SYMBOL_CYCLES))

    # B trails and is moved by its check at tick 4,450, with weight. A fades from tick 4,900 on and drops lock
    # at its UW ending at 5,311 (miss limit 1), and B goes on alone.
    a = StreamPlan(0, 11, 41, miss_limit=1, **steady)
    a.blocks = [(4 * half + 676, 5 * half + 40)]
    b = StreamPlan(half // 2, 7, 42, acquire_at=half, **steady)
    cases.append(("near_check_other_lost", half, [a, b], 11 * half // 2, SYMBOL_CYCLES))

    # Frames of 1,024 symbols, B leading by 512. Each frame differs from the one before in 40 sign bits of any
    # 256 positions, 39 up to transmitted index 5,120, and A's own receiver turns 8 more in A's symbols. A
    # window thus counts 47 disagreeing sign bits for B's probes against 8 for A's, one short of a decision,
    # and then 48.
    kilo = 1024
    a = StreamPlan(kilo // 2, 11, 43, symbols=marked(kilo, 5 * kilo, receiver=True), **steady)
    b = StreamPlan(0, 7, 44, acquire_at=kilo, symbols=marked(kilo, 5 * kilo), **steady)
    cases.append(("near_check_threshold", kilo, [a, b], 15 * kilo // 2, SYMBOL_CYCLES))

    # B leads 0.13 or 0.22 symbol inside N/2, with its symbols 9 and 16 cycles after A's in turn. About one
    # probe in seven then finds the other stream's buffer busy with a pair read or a write and waits.
    a = StreamPlan(half // 2, 11, 61, **steady)
    b = StreamPlan(0, 7, 62, acquire_at=half, phases=lambda tick: 0, jitter=lambda tick: (9, 16)[tick % 2])
    cases.append(("near_check_port", half, [a, b], 11 * half // 2, SYMBOL_CYCLES))

    # B leads in frames that repeat exactly, so no window decides and B stays without weight
    a = StreamPlan(half // 2, 11, 45, symbols=repeating(half), **steady)
    b = StreamPlan(0, 7, 46, acquire_at=half, symbols=repeating(half), **steady)
    cases.append(("near_check_repeat", half, [a, b], 9 * half // 2, SYMBOL_CYCLES))

    # The same, with frames that differ from the one before in 20 symbols at positions 700 to 719
    a = StreamPlan(half // 2, 11, 47, symbols=repeating(half, (700, 720)), **steady)
    b = StreamPlan(0, 7, 48, acquire_at=half, symbols=repeating(half, (700, 720)), **steady)
    cases.append(("near_check_part", half, [a, b], 11 * half // 2, SYMBOL_CYCLES))

    # B leads, and A gains a symbol at its index 2,700, after the first window has decided (A's index 2,395).
    # The decision waits for B's UW end and then A's, whose frame positions move at that UW end, so the
    # decision is dropped in the cycle it would have been reported. B then leads by 529.
    a = StreamPlan(half // 2, 11, 49, **steady)
    a.inserts = [2700]
    b = StreamPlan(0, 7, 50, acquire_at=half, **steady)
    cases.append(("near_check_jump", half, [a, b], 13 * half // 2, SYMBOL_CYCLES))

    # The same with B gaining a symbol at its index 3,000, after the window (B's index 2,923). B's next UW end,
    # the first the decision waits for, moves its positions and drops it, and B then leads by 527.
    a = StreamPlan(half // 2, 11, 63, **steady)
    b = StreamPlan(0, 7, 64, acquire_at=half, **steady)
    b.inserts = [3000]
    cases.append(("near_check_jump_waiting", half, [a, b], 13 * half // 2, SYMBOL_CYCLES))

    # B leads and fades right after its placement, keeping frame lock, and loses a symbol at index 2,600. The UW
    # ending at its index 3,199 confirms the lock again and moves B's positions by a symbol, after a symbol
    # without SNR code. The jump stops the windows, since B's symbols before the fade now sit a position off,
    # and B then leads by 529.
    a = StreamPlan(half // 2, 11, 65, **steady)
    b = StreamPlan(0, 7, 66, acquire_at=half, **steady)
    b.blocks = [(2 * half + 88, 3 * half - 18)]
    b.drops = [2600]
    cases.append(("near_check_lock_jump", half, [a, b], 13 * half // 2, SYMBOL_CYCLES))

    # B trails by N/2 and comes 11 cycles after A, 0.15 symbol, so it is placed leading within the quarter
    # symbol band. From tick 3,168 on it comes 25 cycles after A, and the snapshot of its move lies 0.35
    # symbol from N/2, outside the band, where the arrival difference alone would place it leading again.
    a = StreamPlan(0, 11, 67, **steady)
    b = StreamPlan(half // 2, 7, 68, acquire_at=half, phases=lambda tick: 0,
                   jitter=lambda tick: 11 if tick < 3 * half else 25)
    cases.append(("near_check_move_outside", half, [a, b], 15 * half // 2, SYMBOL_CYCLES))

    # Edges of the quarter symbol band. B's symbols come a cycle after A's and were strobed 241 or 242 phase
    # steps later in their sample, 17.94 or 18.01 cycles in all, so B leads by N/2 less 0.249 or 0.25 symbol
    # and is placed 287 or 288 units (1/16 cycle) below N/2.
    fixed = dict(jitter=lambda tick: 0)
    for units, late, ticks in ((287, 241, 11 * half // 2), (288, 242, 9 * half // 2)):
        a = StreamPlan(half // 2, 11, 53, phases=lambda tick: 0, **fixed)
        b = StreamPlan(0, 7, 54, acquire_at=half, offset=1, phases=lambda tick, late=late: late, **fixed)
        cases.append((f"near_band_{units}_leads", half, [a, b], ticks, SYMBOL_CYCLES))

    # A's symbols come a cycle after B's and were strobed 241 or 242 phase steps later, so B trails by N/2 less
    # 0.249 or 0.25 symbol. The snapshot after B's UW end holds A's symbol of the sample before, and the
    # writers are N/2 - 1 apart.
    for units, late, ticks in ((287, 241, 13 * half // 2), (288, 242, 9 * half // 2)):
        a = StreamPlan(0, 11, 55, offset=1, phases=lambda tick, late=late: late, **fixed)
        b = StreamPlan(half // 2, 7, 56, acquire_at=half, phases=lambda tick: 0, **fixed)
        cases.append((f"near_band_{units}_trails", half, [a, b], ticks, SYMBOL_CYCLES))

    # As trailing_late, A 210 symbols behind B, with both streams lost after a sample gap (miss limit 1). B is
    # placed alone when both lock again, and A, placed 210 behind in the first data symbols of that frame,
    # ends the frame at once.
    a, b = StreamPlan(250, 11, 45, miss_limit=1), StreamPlan(40, 7, 46, miss_limit=1)
    a.gaps = b.gaps = [(4 * short + 600, 4 * short + 639)]
    cases.append(("late_after_loss", short, [a, b], 9 * short, SPACING))

    # A leads and is placed alone. Its signal is gone from tick 2,612 to 5,300 while it keeps frame lock, and
    # B, trailing by N/2 - 0.5 symbol, locks and is placed beside it at tick 4,783. A comes back at its UW
    # ending at tick 5,311, is placed again, and both are combined. With blind_far B trails by 300 instead.
    blocked = (2 * half + 500, 5 * half)
    a = StreamPlan(0, 11, 69, miss_limit=8, **steady)
    a.blocks = [blocked]
    b = StreamPlan(half // 2, 7, 70, acquire_at=blocked[0] + 100, offset=-half_symbol, **steady)
    cases.append(("blind_half", half, [a, b], 8 * half, SYMBOL_CYCLES))
    a = StreamPlan(0, 11, 71, miss_limit=8, **steady)
    a.blocks = [blocked]
    b = StreamPlan(300, 7, 72, acquire_at=blocked[0] + 100, **steady)
    cases.append(("blind_far", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # B leads by N/2 - 0.5 symbol, and A is placed alone first. While A's signal is gone its flywheel's
    # symbols come 60 cycles late from tick 3,000 to 5,000, so at B's placement A seems to trail by 528.33
    # symbols and B is placed trailing, on the wrong side of N/2 and outside the quarter symbol band. A comes
    # back on time at its UW ending at tick 5,839 and is placed again trailing.
    a = StreamPlan(half // 2, 11, 73, miss_limit=8, offset=-half_symbol, phases=lambda tick: 0,
                   jitter=lambda tick: 60 if 3000 <= tick < 5000 else 0)
    a.blocks = [blocked]
    b = StreamPlan(0, 7, 74, acquire_at=blocked[0] + 100, **steady)
    cases.append(("blind_wrong_side", half, [a, b], 8 * half, SYMBOL_CYCLES))

    # B trails by N/2 - 0.1 symbol, within the quarter symbol band, and is placed leading beside the blocked A
    # with weight. A comes back, is placed again leading near N/2 and takes its weight from its check.
    a = StreamPlan(0, 11, 75, miss_limit=8, **steady)
    a.blocks = [blocked]
    b = StreamPlan(half // 2, 7, 76, acquire_at=blocked[0] + 100, offset=-7, **steady)
    cases.append(("blind_band", half, [a, b], 9 * half, SYMBOL_CYCLES))

    # B is placed near N/2 beside A and waits for its check, and A's signal goes from tick 2,800 to 4,200. B
    # takes the weight at once, and A is placed again at its UW ending at tick 4,255.
    handover_block = (2800, 4200)
    a = StreamPlan(0, 11, 77, miss_limit=8, **steady)
    a.blocks = [handover_block]
    b = StreamPlan(half // 2, 7, 78, acquire_at=1200, offset=-7, **steady)
    cases.append(("blind_handover", half, [a, b], 8 * half, SYMBOL_CYCLES))

    if len(sys.argv) < 2:
        sys.exit("usage: generate.py OUTPUT_FOLDER [CASE ...]")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    only = sys.argv[2:]

    # placed stream (None for fewer than a frame of pairs with both weights), true skew B minus A in symbols,
    # DESKEW_STATUS [7:0], and the writers' difference at the last placement (placed minus other, modulo N)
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
        "half_frame_b_trails": ("B", -527.5, 0x07, 529),
        "half_frame_a_trails": ("A", 527.5, 0x03, 529),
        "half_frame_below_b_leads": ("B", 527.25, 0x03, 527),
        "half_frame_below_a_leads": ("A", -527.25, 0x07, 527),
        "near_band_287_leads": ("B", 528 - 0.249, 0x03, 528),
        "near_band_288_leads": ("B", 528 - 0.25, 0x03, 528),
        "near_band_287_trails": (None, -(528 - 0.249), 0x07, 528),
        "near_band_288_trails": ("B", -(528 - 0.25), 0x07, 529),
        "near_check_pass": ("A", -528, 0x07, 528),
        "near_check_move": ("B", -528, 0x07, 528),
        "near_check_both_wrong": (None, 528, 0x07, 528),
        "near_check_other_lost": (None, -528, 0x06, 528),
        "near_check_threshold": ("B", 512, 0x03, 512),
        "near_check_port": ("B", 527.8, 0x03, 528),
        "near_check_repeat": (None, 528, 0x01, 528),
        "near_check_part": (None, 528, 0x03, 528),
        "near_check_jump": (None, 529, 0x43, 528),
        "near_check_jump_waiting": (None, 527, 0x83, 528),
        "near_check_lock_jump": (None, 529, 0x83, 528),
        "near_check_move_outside": ("B", -(528 + 25 / 72), 0x07, 528),
        "blind_half": ("A", -527.5, 0x07, None),
        "blind_far": ("A", -300, 0x07, None),
        "blind_wrong_side": ("A", 527.5, 0x03, None),
        "blind_band": ("A", -527.9, 0x07, None),
        "blind_handover": ("A", -527.9, 0x07, None),
    }

    # placements near N/2: at once outside the quarter symbol band, else after the pairing check
    near_checks = {
        "half_frame_b_leads": [at_once(1, leads=True, distance=-576)],
        "half_frame_a_leads": [at_once(0, leads=True, distance=-576)],
        "half_frame_b_trails": [at_once(1, leads=False)],
        "half_frame_a_trails": [at_once(0, leads=False)],
        "half_frame_below_b_leads": [at_once(1, leads=True, distance=-866)],
        "half_frame_below_a_leads": [at_once(0, leads=True, distance=-866)],
        "half_frame_tie": [confirmed(1, distance=0)],
        "half_frame_phase_b_leads": [confirmed(1)],
        "half_frame_phase_a_leads": [confirmed(0)],
        "half_frame_age": [moved(1)],
        "half_frame_age_leader_last": [confirmed(0)],
        "half_frame_early_b_leads": [confirmed(1)],
        "half_frame_early_a_leads": [confirmed(0)],
        "near_band_287_leads": [confirmed(1, distance=-287)],
        "near_band_288_leads": [at_once(1, leads=True, distance=-288)],
        "near_band_287_trails": [moved(1, distance=287)],
        "near_band_288_trails": [at_once(1, leads=False, distance=288)],
        "near_check_pass": [confirmed(0, distance=0)],
        "near_check_move": [moved(1)],
        "near_check_both_wrong": [moved(1, last=both_wrong_switch[0]), frame_off(1, both_wrong_switch[1])],
        "near_check_move_outside": [moved(1, outside=True)],
        "near_check_threshold": [threshold((8, 47), (8, 48)), confirmed(1, alike=q_turned)],
        "near_check_port": [confirmed(1)],
        "near_check_repeat": [undecided(1, 3)],
        "near_check_part": [part_decides(1), confirmed(1)],
        "near_check_jump": [cancelled((True, True)), confirmed(1)],
        "near_check_jump_waiting": [cancelled((False, True)), confirmed(1)],
        "near_check_lock_jump": [counted(1), confirmed(1)],
        "blind_half": [blind(1, leads=False, renewed_leads=True)],
        "blind_far": [blind(1, leads=False, renewed_leads=True)],
        "blind_wrong_side": [blind(1, leads=False, renewed_leads=False)],
        "blind_band": [blind(1, leads=True), confirmed(0)],
        "blind_handover": [handed_over(1, a.cycle(handover_block[0], SYMBOL_CYCLES)), confirmed(0)],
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
        checks += near_checks.get(name, [])
        if name == "near_check_other_lost":
            checks.append(takes_over(1, lock_lost(plans[0], frame_length, ticks, spacing), frame_length))
        alike = q_turned if name == "near_check_threshold" else None
        if name == "near_check_both_wrong":
            alike = frame_after(frame_length)
        if name == "late_after_loss":
            loss = lock_lost(plans[0], frame_length, ticks, spacing)
            relock = [cycle for cycle in placements[0] if cycle > loss][0]
            checks += [flushed(relock - 40 * spacing, relock + 150 * spacing, FLUSH_PAIRS), cut_early(relock)]
        if name == "trailing_late":
            checks.append(held(20 + 4 * short * SPACING))
        PENDING.append((folder, name, frame_length, plans, ticks, spacing, checks, final, snapshot, alike))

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
