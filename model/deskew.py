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
NEAR_BAND = 3                # a placement this close to N/2 waits for the pairing check
CHECK_PAIRS = 192            # pairs of both streams in a pairing check, past the decoder's 192-step mute
CHECK_AGREE = 288            # sign bits of 384 that must agree for weight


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
    """A reduced difference within NEAR_BAND symbols of N/2 either way."""
    half = modulus // 2
    return reduced >= half - NEAR_BAND or reduced < NEAR_BAND - half


def side_wrap(value, b_leads, modulus):
    """N to add to a rounded SKEW near N/2 so that its sign follows the lags of a confirmed pairing."""
    half = modulus // 2
    if b_leads and value <= NEAR_BAND - half:
        return modulus
    if not b_leads and value >= half - NEAR_BAND:
        return -modulus
    return 0


def signs_agreeing(first, second):
    """Sign bits of I and Q that two soft symbols share."""
    return int((first[0] < 0) == (second[0] < 0)) + int((first[1] < 0) == (second[1] < 0))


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
        self.flipped = False         # placed by such a retry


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
        self.check_count = 0
        self.check_agree = 0
        self.break_pairs = 0
        self.slip_breaks = 0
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
        valid = [bool(x["valid"]) for x in inputs]
        lock = [bool(x["lock"]) for x in inputs]

        # lock loss and overrun
        overrun = [s.tracked and s.lag > LAG_LIMIT for s in streams]
        drop = [s.tracked and (not lock[n] or overrun[n]) for n, s in enumerate(streams)]

        # end of a pairing check, from last cycle's counts
        check_end = any(s.unconfirmed for s in streams) and self.check_count == CHECK_PAIRS
        check_pass = self.check_agree >= CHECK_AGREE
        reject = [check_end and s.unconfirmed and not check_pass for s in streams]
        checking = any(s.unconfirmed for s in streams)
        side_known = streams[0].tracked and streams[1].tracked and not checking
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
        blocked = (self.engine != "idle" or streams[0].request or streams[1].request or any(drop))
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
                issue = dict(start=self.read_position == UW_LENGTH, use=[s.tracked for s in streams],
                             weight=[s.tracked and not s.unconfirmed for s in streams],
                             data=[self.memory[n][s.word] if s.tracked else None for n, s in enumerate(streams)],
                             slot=[s.slot for s in streams])

        # A corrected slip sends four pairs without weight ahead of the frame's first data pair. The combiner
        # breaks on them, so the decoder mutes the end of the frame that was read one symbol off. Their six
        # steps also leave every state metric equal, because the inserted steps put the trellis one bit off.
        if any(corrected) or break_pair:
            issue = dict(start=False, use=[False, False], weight=[False, False], data=[None, None], slot=[0, 0])
        if any(corrected):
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
                                     force=streams[take].retry)
                self.engine_stream = take
                self.engine = "skew"
        elif self.engine == "skew":
            snap = self.snapshot
            snap["skew"] = signed_modulo(snap["position"] - snap["other_position"], N)
            snap["linear"] = snap["word"] * SLOTS + snap["slot"]
            self.engine = "lag"
        elif self.engine == "lag":
            # Within NEAR_BAND of N/2 the stream is placed leading, or trailing on a retry, and waits for
            # the pairing check, since no timing measurement decides that side at every legal noise.
            snap = self.snapshot
            skew = snap["skew"]
            snap["near"] = snap["other"] and near_half(skew, N)
            if snap["near"] and snap["force"] and skew >= 0:
                skew -= N
            elif snap["near"] and not snap["force"] and skew < 0:
                skew += N
            snap["lambda"] = to_signed(snap["other_lag"] + skew, 16) if snap["other"] else 0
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
                word, slot = s.word, s.slot
                for _ in range(advance[n]):
                    word, slot = next_address(word, slot)
                s.word, s.slot = word, slot
            else:
                s.lag = to_signed(s.lag + valid[n], 16)
            if clear_uw[n]:
                s.uw_end_valid = False
            if valid[n] and x["start"]:
                s.uw_end_valid = True
                s.uw_end = (writers[n].word, writers[n].slot)
            if drop[n] or reject[n]:
                s.tracked = False
            if overrun[n] or (reject[n] and s.flipped):
                s.error = True
            if check_end and s.unconfirmed:
                if not check_pass and not s.flipped:
                    s.retry = True
                    s.request = True
                s.unconfirmed = False
                s.flipped = False

        if take is not None:
            streams[take].lag = int(valid[take])
            streams[take].request = False

        if finish is not None and lock[finish]:
            s = streams[finish]
            snap = self.snapshot
            s.tracked = True
            s.word, s.slot = divmod(snap["target"], SLOTS)
            s.lag = to_signed(s.lag + snap["lambda"], 16)
            s.unconfirmed = snap["near"]
            s.flipped = s.retry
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

        # write side after the reader looked at this cycle's state
        for n in range(2):
            x = inputs[n]
            writers[n].clock(valid[n], x.get("symbol", (0, 0)), x.get("snr", 0), x.get("position", 0), N,
                             self.memory[n])

        # Pairing check on the pair one cycle from the output, as read from both streams. A word with SNR code 0
        # holds symbols from before that stream's frame lock, which can have another rotation.
        checked = self.pipeline[1]
        if not checking or check_end:
            self.check_count = 0
            self.check_agree = 0
        elif checked is not None and all(checked["use"]) and all(checked["read_snr"]):
            self.check_count += 1
            self.check_agree += signs_agreeing(*checked["read"])

        # output pipeline
        pair = None
        if issue is not None:
            pair = dict(start=issue["start"], symbols=[], snr=[], use=issue["use"], read=[], read_snr=[])
            for n in range(2):
                word = issue["data"][n]
                symbol, snr = (word[0][issue["slot"][n]], word[1]) if issue["use"][n] and word is not None else ((0, 0), 0)
                pair["read"].append(symbol)
                pair["read_snr"].append(snr)
                pair["symbols"].append(symbol if issue["weight"][n] else (0, 0))
                pair["snr"].append(snr if issue["weight"][n] else 0)
        self.pipeline = self.pipeline[1:] + [pair]
        self.cycle_count += 1
        return output

    def status_deskew(self):
        a, b = self.streams
        level = 0
        lags = [s.lag for s in self.streams if s.tracked]
        if lags:
            level = min(255, max(0, max(lags)) >> 6)
        return (int(a.tracked and not a.unconfirmed) | int(b.tracked and not b.unconfirmed) << 1 | self.pacing << 2 | int(self.floor != 0) << 3
                | int(a.error) << 4 | int(b.error) << 5 | int(a.slip) << 6 | int(b.slip) << 7 | level << 8)
