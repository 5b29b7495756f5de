"""Deskew buffer model, cycle by cycle."""

WORDS = 2048                 # per stream, four SRAMs of 512
SLOTS = 5                    # symbols a word
BUFFER = WORDS * SLOTS       # 10,240 symbols
LAG_LIMIT = BUFFER - SLOTS   # largest lag that is still unread data
MAX_SKEW = 10168
UW_LENGTH = 32
READ_SPACING = 24
READ_LATENCY = 3
BREAK_PAIRS = 4              # pairs without weight after a corrected slip
FLUSH_PAIRS = 170            # pairs without weight after the last tracked stream drops
BEHIND_LIMIT = -32           # a longer wait for a placed stream ends the frame under way
DIVIDE_STEPS = 14
AGE_LIMIT = 127              # cycles since a stream's newest symbol; both ages stop when one reaches it
SYMBOL_UNITS = 1152          # a symbol of 72 cycles in 1/16 cycle
HALF_SYMBOLS = 3             # the side of a difference this close to N/2 needs the arrival difference
NEAR_UNITS = 288             # a placement within a quarter symbol of N/2 waits for the pairing check
CHECK_WINDOW = 256           # compared symbols of each stream in a window of the pairing check
CHECK_MARGIN = 32            # disagreeing sign bits beyond twice the other stream's that decide a window
CHECK_POSITION = UW_LENGTH + 192  # read position from which a move takes effect
QUIET_EXTRA = 8              # A's symbols beyond N/2 without a jump before a window counts
BACK_MIN = 8                 # nearest and farthest stored symbols that the pairing check compares
BACK_MAX = 10220


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_modulo(value, modulus):
    """value reduced into [-modulus/2, modulus/2); value in (-modulus, modulus)."""
    half = modulus // 2
    if value >= half:
        value -= modulus
    elif value < -half:
        value += modulus
    return value


def half_side(reduced, offset, modulus):
    """Side of N/2 of the true difference reduced + offset / SYMBOL_UNITS, for a reduced difference in
    [-N/2, N/2) and an arrival offset in 1/16 cycle: 'down' when it is above N/2, 'up' when it is below
    -N/2, else None."""
    half = modulus // 2
    above = reduced - half
    below = reduced + half
    if above in (-1, -2) and offset > -above * SYMBOL_UNITS:
        return "down"
    if below in (0, 1, 2) and offset < -below * SYMBOL_UNITS:
        return "up"
    return None


def near_half(reduced, modulus):
    """A reduced difference within HALF_SYMBOLS symbols of N/2 either way."""
    half = modulus // 2
    return reduced >= half - HALF_SYMBOLS or reduced < HALF_SYMBOLS - half


def half_distance(reduced, offset, modulus):
    """True difference less N/2, or plus N/2 for a negative one, in 1/16 cycle: the reduced difference of a
    placement near N/2 and the arrival offset of the placed stream's newest symbol against the other's."""
    half = modulus // 2
    whole = reduced - half if reduced >= 0 else reduced + half
    return whole * SYMBOL_UNITS + offset


def placed_wrap(reduced, offset, force, modulus):
    """Whether a placement waits for the pairing check, and the N to add to its reduced difference. Within a
    quarter symbol of N/2 the stream is placed leading, and elsewhere near N/2 the arrival offset gives the
    side. A placement forced by the check goes trailing anywhere near N/2 and never waits."""
    if not near_half(reduced, modulus):
        return False, 0
    if force:
        return False, -modulus if reduced >= 0 else 0
    distance = half_distance(reduced, offset, modulus)
    if -NEAR_UNITS < distance < NEAR_UNITS:
        return True, modulus if reduced < 0 else 0
    if reduced >= 0 and distance > 0:
        return False, -modulus
    if reduced < 0 and distance < 0:
        return False, modulus
    return False, 0


def side_wrap(value, b_leads, modulus):
    """N to add to a rounded SKEW near N/2 so that its sign follows the lags of a confirmed pairing."""
    half = modulus // 2
    if b_leads and value <= HALF_SYMBOLS - half:
        return modulus
    if not b_leads and value >= half - HALF_SYMBOLS:
        return -modulus
    return 0


def wrap(reduced, side, modulus):
    return reduced - modulus if side == "down" else reduced + modulus if side == "up" else reduced


def round_offset(offset):
    """offset / SYMBOL_UNITS rounded to the nearest integer, halves up, within -2..2."""
    for limit, value in ((3 * SYMBOL_UNITS // 2, 2), (SYMBOL_UNITS // 2, 1)):
        if offset >= limit:
            return value
    for limit, value in ((-3 * SYMBOL_UNITS // 2, -2), (-SYMBOL_UNITS // 2, -1)):
        if offset < limit:
            return value
    return 0


def next_address(word, slot):
    return (word, slot + 1) if slot < SLOTS - 1 else ((word + 1) % WORDS, 0)


def previous_address(word, slot):
    return (word, slot - 1) if slot > 0 else ((word - 1) % WORDS, SLOTS - 1)


class Writer:
    """Five-symbol staging word and write pointer of one stream."""

    def __init__(self):
        self.staged = [(0, 0)] * 4
        self.snr_low = 15
        self.data_seen = False
        self.word = 0
        self.slot = 0
        self.next_position = 0
        self.write_request = False
        self.write_word = 0
        self.write_data = None

    def clock(self, valid, symbol, snr_code, position, frame_length, memory):
        # the SRAM takes last cycle's request at this edge
        if self.write_request:
            memory[self.write_word] = self.write_data
        self.write_request = False
        if not valid:
            return
        # the lowest code of the word's data symbols; UW symbols count only in a word without data
        data = position >= UW_LENGTH
        if self.slot == 0 or (data and not self.data_seen):
            self.snr_low = snr_code
        elif data or not self.data_seen:
            self.snr_low = min(self.snr_low, snr_code)
        self.data_seen = data or (self.data_seen and self.slot != 0)
        if self.slot == SLOTS - 1:
            self.write_request = True
            self.write_word = self.word
            self.write_data = (self.staged + [symbol], self.snr_low)
            self.word = (self.word + 1) % WORDS
            self.slot = 0
        else:
            self.staged = self.staged[:self.slot] + [symbol] + self.staged[self.slot + 1:]
            self.slot += 1
        self.next_position = 0 if position >= frame_length - 1 else position + 1


class Stream:
    """Reader's view of one stream."""

    def __init__(self):
        self.tracked = False
        self.word = 0
        self.slot = 0
        self.lag = 0
        self.uw_end_valid = False
        self.uw_end = (0, 0)
        self.request = False
        self.error = False
        self.slip = False
        self.unconfirmed = False     # placed near N/2, without weight until the pairing check passes
        self.retry = False           # to be placed again a frame the other way, trailing
        self.coded = False           # the newest symbol has an SNR code
        self.unpaired = False        # without SNR code when the other was placed, no weight until placed again


class Probe:
    """Comparison of one stream's arriving symbols with the other stream's stored ones."""

    def __init__(self):
        self.state = "idle"
        self.sign = (False, False)
        self.usable = False
        self.back = 0
        self.linear = 0
        self.dividend = 0
        self.steps = 0
        self.word = None
        self.slot = 0
        self.arrived = False
        self.expected = 0
        self.coded_before = False    # SNR codes of the stream's two newest symbols
        self.coded_now = False
        self.compared = False
        self.disagree = 0


class PairingCheck:
    """Sign-bit comparison of each arriving symbol with the other stream's newest symbol at the same frame
    position, read from its SRAM in a cycle without a pair read or a write, in windows of CHECK_WINDOW
    compared symbols a stream. A window decides for the pairing whose stream disagrees in at least twice the
    sign bits of the other plus CHECK_MARGIN. Windows count only after N/2 + QUIET_EXTRA of A's symbols
    without a jump of either stream's frame position between two symbols with an SNR code, and a decision is
    reported once both streams have ended a UW after its window without such a jump."""

    def __init__(self):
        self.probes = [Probe(), Probe()]
        self.count = [0, 0]
        self.total = [0, 0]
        self.quiet = 0
        self.pending = False
        self.pending_b_leads = False
        self.uw_seen = [False, False]
        self.counting = False
        self.decided = False
        self.b_leads = False
        self.windows = []            # (cycle, totals, 'a', 'b' or None) at every window end
        self.cancels = []            # (cycle, UWs seen) where a jump dropped a pending decision
        self.jumps = []              # (cycle, stream, counted) of every position jump
        self.counting_changes = []   # (cycle, counting) whenever the windows start or stop counting
        self.decisions = []          # (cycle, b_leads) of every decision reported

    def clock(self, run, valid, inputs, writers, memory, port_busy, frame_length, cycle):
        N = frame_length
        probes = self.probes

        jump = [p.arrived and writers[n].next_position != p.expected for n, p in enumerate(probes)]
        counted = [jump[n] and (p.coded_before or p.coded_now) for n, p in enumerate(probes)]
        for n in range(2):
            if jump[n]:
                self.jumps.append((cycle, n, counted[n]))
        quiet_limit = N // 2 + QUIET_EXTRA

        # skip the windows and probes while neither has anything to do
        if not run and not self.pending and probes[0].state == probes[1].state == "idle" \
                and not (probes[0].compared or probes[1].compared):
            self.track(valid, inputs, writers, N)
            self.log_counting(False, cycle)
            if any(counted):
                self.quiet = 0
            elif valid[0] and self.quiet != quiet_limit:
                self.quiet += 1
            self.decided = False
            self.count = [0, 0]
            self.total = [0, 0]
            return

        compared = [p.compared for p in probes]
        disagree = [p.disagree for p in probes]

        # count the windows, and hold a decision until both streams end a UW without a jump
        window_end = self.count == [CHECK_WINDOW, CHECK_WINDOW]
        a_wins = self.total[0] >= 2 * self.total[1] + CHECK_MARGIN
        b_wins = self.total[1] >= 2 * self.total[0] + CHECK_MARGIN
        counting = run and self.quiet == quiet_limit and not self.pending
        decide = counting and window_end and (a_wins or b_wins)
        self.log_counting(counting, cycle)
        if counting and window_end:
            self.windows.append((cycle, tuple(self.total), "b" if b_wins else "a" if a_wins else None))
        if any(counted):
            self.quiet = 0
        elif valid[0] and self.quiet != quiet_limit:
            self.quiet += 1
        self.decided = False
        if not run or any(counted):
            if self.pending and any(counted):
                self.cancels.append((cycle, tuple(self.uw_seen)))
            self.pending = False
        elif decide:
            self.pending = True
            self.pending_b_leads = b_wins
            self.uw_seen = [False, False]
        elif self.pending and all(self.uw_seen):
            self.pending = False
            self.decided = True
            self.b_leads = self.pending_b_leads
            self.decisions.append((cycle, self.b_leads))
        elif self.pending:
            self.uw_seen = [self.uw_seen[n] or (valid[n] and bool(inputs[n]["start"])) for n in range(2)]
        for n in range(2):
            if not counting or window_end:
                self.count[n] = 0
                self.total[n] = 0
            elif compared[n] and self.count[n] != CHECK_WINDOW:
                self.count[n] += 1
                self.total[n] += disagree[n]

        # probe of each stream: offset, address, divide by five, read, macro, compare
        for n, p in enumerate(self.probes):
            other = 1 - n
            p.compared = False
            if p.state == "idle":
                if valid[n] and run:
                    i, q = inputs[n].get("symbol", (0, 0))
                    p.sign = (i < 0, q < 0)
                    p.usable = bool(inputs[n].get("snr", 0))
                    p.state = "offset"
            elif p.state == "offset":
                p.back = (writers[other].next_position - writers[n].next_position) % N
                p.linear = writers[other].word * SLOTS + writers[other].slot
                p.state = "address"
            elif p.state == "address":
                target = p.linear - 1 - p.back
                p.dividend = (target + BUFFER if target < 0 else target) & 0x3FFF
                p.usable = p.usable and BACK_MIN <= p.back <= BACK_MAX
                p.steps = 0
                p.state = "divide"
            elif p.state == "divide":
                p.steps += 1
                if p.steps == DIVIDE_STEPS:
                    p.state = "read"
            elif p.state == "read":
                if not port_busy and not writers[other].write_request:
                    p.word = memory[other][(p.dividend // SLOTS) % WORDS]
                    p.slot = p.dividend % SLOTS
                    p.state = "macro"
            elif p.state == "macro":
                p.state = "compare"
            else:
                # take a word never written as code 0
                code = p.word[1] if p.word is not None else 0
                i, q = p.word[0][p.slot] if p.word is not None else (0, 0)
                p.compared = p.usable and code != 0
                p.disagree = int(p.sign[0] != (i < 0)) + int(p.sign[1] != (q < 0))
                p.state = "idle"
        self.track(valid, inputs, writers, N)

    def log_counting(self, counting, cycle):
        if counting != self.counting:
            self.counting_changes.append((cycle, counting))
        self.counting = counting

    def track(self, valid, inputs, writers, frame_length):
        """Position each stream's next symbol must have, and the SNR codes of its two newest symbols."""
        for n, p in enumerate(self.probes):
            p.arrived = valid[n]
            if valid[n]:
                position = writers[n].next_position
                p.expected = 0 if position >= frame_length - 1 else position + 1
                p.coded_before = p.coded_now
                p.coded_now = bool(inputs[n].get("snr", 0))


class Deskew:
    def __init__(self, frame_length=24576):
        self.frame_length = frame_length
        self.writers = [Writer(), Writer()]
        self.memory = [[None] * WORDS, [None] * WORDS]
        self.streams = [Stream(), Stream()]
        self.read_position = 0
        self.pacing = 0
        self.floor = 0
        self.spacing = 0
        self.engine = "idle"
        self.engine_stream = 0
        self.snapshot = {}
        self.pipeline = [None] * READ_LATENCY
        self.status_skew = 0
        self.arrival_difference = 0  # arrival of A's newest symbol less B's, 1/16 cycle
        self.status_stages = [(0, 0, False), (0, 0, False)]
        self.age = [AGE_LIMIT, AGE_LIMIT]
        self.last_phase = [0, 0]
        self.fresh = False           # within the first 234 data symbols after the first lone placement
        self.pairs_sent = False      # a pair was issued since the reset
        self.check = PairingCheck()
        self.check_ready = False     # a decision of the pairing check waits for its read position
        self.check_ready_b_leads = False
        self.break_pairs = 0
        self.slip_breaks = 0
        self.placements = []         # (cycle, stream, snapshot) of every placement
        self.cycle_count = 0

    def ready(self):
        """Every tracked stream has the symbol in SRAM and the pacing stream is past its floor. The step from
        the last UW position also waits for the symbol after each pointer, whose UW end marks a late UW."""
        for n, s in enumerate(self.streams):
            if s.tracked and s.lag <= self.writers[n].slot:
                return False
            if s.tracked and self.read_position == UW_LENGTH - 1 and s.lag < 2:
                return False
        return self.streams[self.pacing].lag > self.floor

    def cycle(self, inputs):
        """inputs: per stream dict(valid, symbol, snr, position, start, lock). Returns a pair or None."""
        N = self.frame_length
        streams, writers = self.streams, self.writers
        output = self.pipeline[0]
        valid = (bool(inputs[0]["valid"]), bool(inputs[1]["valid"]))
        lock = (bool(inputs[0]["lock"]), bool(inputs[1]["lock"]))

        # lock loss and overrun
        overrun = [s.tracked and s.lag > LAG_LIMIT for s in streams]
        drop = [s.tracked and (not lock[n] or overrun[n]) for n, s in enumerate(streams)]

        # A decision of the pairing check that confirms the side takes effect at once. A move waits until 192
        # data symbols into a frame, so its break comes after the decoder's 192-step mute and the frame
        # before stays whole.
        checking = streams[0].unconfirmed or streams[1].unconfirmed
        check_run = streams[0].tracked and streams[1].tracked and checking
        check_pass = self.check_ready_b_leads == (streams[1].lag > streams[0].lag)
        check_end = self.check_ready and checking and (check_pass or self.read_position >= CHECK_POSITION)
        reject = [check_end and s.unconfirmed and not check_pass for s in streams]

        # A stream without SNR code when the other was placed beside it is placed again at its first UW with
        # one. A stream that loses its SNR code while the other waits for the check hands that one the weight.
        renew = [s.unpaired and s.tracked and valid[n] and bool(inputs[n]["start"]) and bool(inputs[n].get("snr", 0))
                 for n, s in enumerate(streams)]
        handover = [s.unconfirmed and not streams[1 - n].coded for n, s in enumerate(streams)]
        if not check_run or check_end:
            check_ready = False
        elif self.check.decided:
            check_ready, self.check_ready_b_leads = True, self.check.b_leads
        else:
            check_ready = self.check_ready
        side_known = (streams[0].tracked and streams[1].tracked and not checking
                      and not streams[0].unpaired and not streams[1].unpaired)
        b_leads = streams[1].lag > streams[0].lag

        # pacing from last cycle's tracking state
        if streams[0].tracked and streams[1].tracked:
            a, b = streams[0].lag, streams[1].lag
            pacing_next = 1 if b < a else (0 if a < b else self.pacing)
            floor_next = 0
        elif streams[0].tracked or streams[1].tracked:
            only = 0 if streams[0].tracked else 1
            pacing_next = only
            floor_next = streams[only].lag if self.pacing != only else self.floor
        else:
            pacing_next = self.pacing
            floor_next = 0

        # reader step
        active = streams[self.pacing].tracked
        blocked = (self.engine != "idle" or streams[0].request or streams[1].request or drop[0] or drop[1])
        can_step = active and not blocked
        uw_step = can_step and self.read_position < UW_LENGTH and self.ready()
        data_read = (can_step and self.read_position >= UW_LENGTH and self.ready()
                     and self.spacing >= READ_SPACING - 1 and self.break_pairs == 0
                     and not writers[0].write_request and not writers[1].write_request)
        break_pair = self.break_pairs > 0 and self.spacing >= READ_SPACING - 1
        advance = [0, 0]
        clear_uw = [False, False]
        corrected = [False, False]
        issue = None
        if uw_step or data_read:
            for n, s in enumerate(streams):
                if not s.tracked:
                    continue
                advance[n] = 1
                if uw_step and self.read_position == UW_LENGTH - 1 and s.uw_end_valid:
                    here = (s.word, s.slot)
                    if s.uw_end == here:
                        clear_uw[n] = True
                    elif s.uw_end == next_address(*here):
                        advance[n] = 2
                        clear_uw[n] = True
                        corrected[n] = True
                    elif s.uw_end == previous_address(*here):
                        advance[n] = 0
                        clear_uw[n] = True
                        corrected[n] = True
                    s.slip = s.slip or corrected[n]
            if data_read:
                issue = dict(start=self.read_position == UW_LENGTH,
                             weight=[s.tracked and not s.unconfirmed and not s.unpaired for s in streams],
                             data=[self.memory[n][s.word] if s.tracked else None for n, s in enumerate(streams)],
                             slot=[s.slot for s in streams])

        # A corrected slip sends four pairs without weight ahead of the frame's first data pair. The combiner
        # breaks on them, so the decoder mutes the end of the frame that was read one symbol off. Their six
        # steps also leave every state metric equal, because the inserted steps put the trellis one bit off.
        slip_break = corrected[0] or corrected[1]
        if slip_break or break_pair:
            issue = dict(start=False, weight=[False, False], data=[None, None], slot=[0, 0])
        if slip_break:
            self.break_pairs = BREAK_PAIRS - 1
            self.slip_breaks += 1
        elif break_pair:
            self.break_pairs -= 1

        # pointer engine: snapshot, skew, lag, target address, divide by five
        finish = None
        take = None
        if self.engine == "idle":
            take = 0 if streams[0].request else (1 if streams[1].request else None)
            if take is not None:
                other = 1 - take
                self.snapshot = dict(word=writers[take].word, slot=writers[take].slot,
                                     position=writers[take].next_position,
                                     other_position=writers[other].next_position,
                                     other_lag=streams[other].lag,
                                     other=streams[other].tracked and not drop[other],
                                     other_coded=streams[other].coded,
                                     force=streams[take].retry,
                                     offset=self.arrival_difference if take else -self.arrival_difference)
                self.engine_stream = take
                self.engine = "skew"
        elif self.engine == "skew":
            snap = self.snapshot
            snap["skew"] = signed_modulo(snap["position"] - snap["other_position"], N)
            snap["linear"] = snap["word"] * SLOTS + snap["slot"]
            self.engine = "lag"
        elif self.engine == "lag":
            snap = self.snapshot
            near, extra = placed_wrap(snap["skew"], snap["offset"], snap["force"], N) if snap["other"] else (False, 0)
            snap["blind"] = snap["other"] and not snap["other_coded"] and not snap["force"]
            snap["near"] = near and not snap["blind"]
            snap["lambda"] = to_signed(snap["other_lag"] + snap["skew"] + extra, 16) if snap["other"] else 0
            self.engine = "target"
        elif self.engine == "target":
            snap = self.snapshot
            lam = snap["lambda"]
            ok = -LAG_LIMIT <= lam <= LAG_LIMIT and (not snap["other"] or snap["other_lag"] - lam <= LAG_LIMIT)
            target = snap["linear"] - lam
            if target < 0:
                target += BUFFER
            elif target >= BUFFER:
                target -= BUFFER
            snap["target"] = target
            if ok:
                self.engine = "divide"
                self.divide_count = 0
            else:
                streams[self.engine_stream].error = True
                streams[self.engine_stream].retry = False
                self.engine = "idle"
        elif self.engine == "divide":
            self.divide_count += 1
            if self.divide_count == DIVIDE_STEPS:
                self.engine = "finish"
        elif self.engine == "finish":
            finish = self.engine_stream
            self.engine = "idle"

        # tracking before the updates
        tracked_before = streams[0].tracked or streams[1].tracked
        fresh_next = self.fresh and self.read_position <= UW_LENGTH + 234

        # register updates
        for n, s in enumerate(streams):
            x = inputs[n]
            if s.tracked:
                s.lag = to_signed(s.lag + valid[n] - advance[n], 16)
                for _ in range(advance[n]):
                    s.word, s.slot = next_address(s.word, s.slot)
            else:
                s.lag = to_signed(s.lag + valid[n], 16)
            if clear_uw[n]:
                s.uw_end_valid = False
            if valid[n] and x["start"]:
                s.uw_end_valid = True
                s.uw_end = (writers[n].word, writers[n].slot)
            if drop[n] or reject[n] or renew[n]:
                s.tracked = False
            if overrun[n]:
                s.error = True
            if check_end and s.unconfirmed:
                if not check_pass:
                    s.retry = True
                s.unconfirmed = False
            if valid[n]:
                s.coded = bool(x.get("snr", 0))
            if handover[n]:
                s.unconfirmed = False
            if handover[1 - n]:
                s.unpaired = True

        if take is not None:
            streams[take].lag = int(valid[take])
            streams[take].request = False
        for n, s in enumerate(streams):
            if reject[n]:
                s.request = True

        if finish is not None and lock[finish]:
            s = streams[finish]
            snap = self.snapshot
            s.tracked = True
            s.word, s.slot = divmod(snap["target"], SLOTS)
            s.lag = to_signed(s.lag + snap["lambda"], 16)
            s.unconfirmed = snap["near"]
            s.unpaired = False
            streams[1 - finish].unpaired = snap["blind"]
            self.placements.append((self.cycle_count, finish, dict(snap)))
            s.retry = False
            if not snap["other"]:
                self.read_position = snap["position"]
                pacing_next = finish
                floor_next = 0
                fresh_next = not self.pairs_sent
            elif snap["lambda"] < BEHIND_LIMIT and not self.fresh:
                # The reads wait for a trailing stream until its symbols arrive, so end the frame under way
                # with the pairs of a loss when the wait could break the 150 us byte gap. In the first 234
                # data symbols after the first lone placement since the reset no decoded bit has left (448
                # steps). After a loss of both streams the decoder can send bits of the resumed frame sooner.
                self.break_pairs = FLUSH_PAIRS

        # a check ends when either stream is no longer tracked; a placement's own result stands
        placed = finish if finish is not None and lock[finish] else None
        for n, s in enumerate(streams):
            if n != placed and (not s.tracked or not streams[1 - n].tracked):
                s.unconfirmed = False
                s.unpaired = False

        # Send FLUSH_PAIRS pairs without weight when the last tracked stream drops. The combiner breaks on
        # the first, and their 255 break steps let the decoder send every bit ahead of its cut at once.
        if tracked_before and not (streams[0].tracked or streams[1].tracked):
            self.break_pairs = FLUSH_PAIRS

        for n, s in enumerate(streams):
            x = inputs[n]
            if valid[n] and x["start"] and x["lock"] and not s.tracked and not (finish == n):
                s.request = True
            if not lock[n]:
                s.request = False
                s.retry = False

        if uw_step or data_read:
            self.read_position = 0 if self.read_position >= N - 1 else self.read_position + 1
        if issue is not None:
            self.spacing = 0
            self.pairs_sent = True
        elif self.spacing < READ_SPACING - 1:
            self.spacing += 1

        self.pacing = pacing_next
        self.floor = floor_next
        self.fresh = fresh_next

        # SKEW from the difference, its reduction and the side of N/2, in three cycles
        difference, offset, locked = self.status_stages[0]
        reduced, later_offset, later_locked = self.status_stages[1]
        if later_locked:
            value = reduced + round_offset(later_offset)
            if side_known:
                self.status_skew = value + side_wrap(value, b_leads, N)
            else:
                self.status_skew = wrap(value, half_side(reduced, later_offset, N), N)
        self.status_stages = [(writers[1].next_position - writers[0].next_position, self.arrival_difference,
                               bool(lock[0] and lock[1])),
                              (signed_modulo(difference, N), offset, locked)]

        arrival = []
        age_full = AGE_LIMIT in self.age
        for n in range(2):
            if valid[n]:
                self.age[n] = 0
                self.last_phase[n] = inputs[n].get("phase", 0)
            elif not age_full:
                self.age[n] += 1
            arrival.append(self.last_phase[n] + (self.last_phase[n] >> 3) - 16 * self.age[n])
        self.arrival_difference = arrival[0] - arrival[1]

        # pairing check, on this cycle's SRAM contents
        self.check.clock(check_run, valid, inputs, writers, self.memory, data_read, N, self.cycle_count)
        self.check_ready = check_ready

        # write side after the reader looked at this cycle's state
        for n in range(2):
            x = inputs[n]
            if valid[n]:
                writers[n].clock(True, x.get("symbol", (0, 0)), x.get("snr", 0), x.get("position", 0), N,
                                 self.memory[n])
            else:
                writers[n].clock(False, None, 0, 0, N, self.memory[n])

        # output pipeline
        pair = None
        if issue is not None:
            pair = dict(start=issue["start"], symbols=[], snr=[])
            for n in range(2):
                word = issue["data"][n]
                symbol, snr = (word[0][issue["slot"][n]], word[1]) if word is not None else ((0, 0), 0)
                pair["symbols"].append(symbol if issue["weight"][n] else (0, 0))
                pair["snr"].append(snr if issue["weight"][n] else 0)
        self.pipeline.pop(0)
        self.pipeline.append(pair)
        self.cycle_count += 1
        return output

    def status_deskew(self):
        a, b = self.streams
        level = 0
        lags = [s.lag for s in self.streams if s.tracked]
        if lags:
            level = min(255, max(0, max(lags)) >> 6)
        a_weight = a.tracked and not a.unconfirmed and not a.unpaired
        b_weight = b.tracked and not b.unconfirmed and not b.unpaired
        return (int(a_weight) | int(b_weight) << 1 | self.pacing << 2 | int(self.floor != 0) << 3
                | int(a.error) << 4 | int(b.error) << 5 | int(a.slip) << 6 | int(b.slip) << 7 | level << 8)
