#!/usr/bin/env python3
"""Receiver chain model."""

import argparse
import copy
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import adc_frontend  # noqa: E402
import combiner  # noqa: E402
import demodulator  # noqa: E402
import deskew  # noqa: E402
import frame_sync  # noqa: E402
import out_port  # noqa: E402
import transmitter  # noqa: E402
import viterbi  # noqa: E402

# core cycles on the shared timeline
SAMPLE_CYCLES = 18.0
FIFO_CYCLES = 4
DEMOD_CYCLES = 13
SYNC_CYCLES = 34
COMBINER_CYCLES = 3
SECOND_STEP_CYCLES = 8
TRACEBACK_CYCLES = 2 + viterbi.TRACEBACK_DEPTH + viterbi.BLOCK_STEPS
BIT_CYCLES = 2
FLUSH_CYCLES = 4000

STREAMS = ("a", "b")


class TimedDemodulator(demodulator.Demodulator):
    """Demodulator that also notes the sample and the interpolator phase behind each symbol."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.sample_index = -1
        self.symbol_samples = []
        self.symbol_phases = []
        self.strobe_nco = 0

    def timing(self, y):
        self.sample_index += 1
        self.strobe_nco = self.nco
        super().timing(y)

    def carrier(self, point):
        self.symbol_samples.append(self.sample_index)
        self.symbol_phases.append(min(255, self.strobe_nco >> (demodulator.NCO_BITS - 9)))
        super().carrier(point)


class Settings:
    def __init__(self, frame_length=1056, frames=6, skew=100, es_n0_db=(10.0, 10.0), seed=1,
                 levels_dbfs=(-8.0, -13.0), frequency_offsets=(12e3, -17e3), blocked=None, block_first=0,
                 block_length=0, silent_blockage=False, combiner_config=0, out_phase=3, adc_ppm=0.0,
                 timing_ppm=(0.0, 0.0), slipped=None, slip_symbol=0, slip_shift=1):
        self.frame_length = frame_length
        self.frames = frames
        self.skew = skew
        self.es_n0_db = es_n0_db
        self.seed = seed
        self.levels_dbfs = levels_dbfs
        self.frequency_offsets = frequency_offsets
        self.blocked = blocked
        self.block_first = block_first
        self.block_length = block_length
        self.silent_blockage = silent_blockage
        self.combiner_config = combiner_config
        self.out_phase = out_phase
        self.adc_ppm = adc_ppm
        self.timing_ppm = timing_ppm
        self.slipped = slipped
        self.slip_symbol = slip_symbol
        self.slip_shift = slip_shift


class Result:
    def __init__(self):
        self.transmitted = None
        self.bytes = []
        self.frame_starts = []
        self.traces = {}
        self.lock_changes = [[], []]
        self.status = {}


def log(message, quiet):
    if not quiet:
        print(message, flush=True)


def satellites(settings, rng):
    """Channel conditions of A and B; SKEW is the delay of A minus that of B."""
    delays = (max(settings.skew, 0), max(-settings.skew, 0))
    result = []
    for n in range(2):
        blockage = None
        if settings.blocked == n and settings.block_length > 0:
            blockage = (settings.block_first, settings.block_first + settings.block_length)
        result.append(transmitter.Satellite(
            delay=delays[n], level_dbfs=settings.levels_dbfs[n], es_n0_db=settings.es_n0_db[n],
            frequency_offset=settings.frequency_offsets[n], timing_ppm=settings.timing_ppm[n],
            timing_offset=rng.uniform(0, 1),
            phase=rng.uniform(0, 2 * np.pi), blockage=blockage, silent_blockage=settings.silent_blockage))
    return result, abs(settings.skew)


def slip(symbols, delay, settings):
    """Move the symbols from a receiver symbol time on by one symbol, later (repeat) or earlier (drop)."""
    index = settings.slip_symbol - delay
    if not 0 <= index < len(symbols):
        return symbols
    if settings.slip_shift > 0:
        return np.concatenate((symbols[:index + 1], symbols[index:-1]))
    return np.concatenate((symbols[:index], symbols[index + 1:], symbols[-1:]))


def demodulate(codes, trace, name):
    """Front end and demodulator of one stream."""
    i, q = adc_frontend.frontend(codes)
    demod = TimedDemodulator()
    demod.run(i, q)
    if trace is not None:
        trace[f"frontend_{name}"] = list(zip(i.tolist(), q.tolist()))
        trace[f"demodulator_{name}"] = [(n,) + record for n, record in zip(demod.symbol_samples, demod.symbols)]
    return demod


def synchronize(demod, frame_length, adc_ppm, trace, name):
    """Frame synchronizer records with the core cycle of their out_valid."""
    sync = frame_sync.FrameSync(frame_length)
    sample_cycles = SAMPLE_CYCLES / (1 + adc_ppm * 1e-6)
    events = []
    for n, phase, (i, q, code, carrier_lock, timing_lock) in zip(demod.symbol_samples, demod.symbol_phases,
                                                                 demod.symbols):
        record = sync.step(i, q, code, bool(carrier_lock and timing_lock))
        record["phase"] = phase
        cycle = int(sample_cycles * (n + 1)) + FIFO_CYCLES + DEMOD_CYCLES + SYNC_CYCLES
        events.append((cycle, record))
    if trace is not None:
        trace[f"frame_sync_{name}"] = [
            (c, r["symbol"][0], r["symbol"][1], r["snr_code"], r["position"], int(r["start_seen"]),
             int(r["frame_lock"]), r["rotation"], int(r["confirmed"])) for c, r in events]
    return events, sync


def run_core(events, settings, result, trace, quiet):
    """Deskew, combiner, decoder and output port on one core-cycle timeline."""
    buffer = deskew.Deskew(settings.frame_length)
    combine = combiner.Combiner(settings.combiner_config)
    decoder = viterbi.Decoder()
    port = out_port.OutPort(settings.out_phase)

    schedule = [dict((c, r) for c, r in events[n]) for n in range(2)]
    last = max(events[0][-1][0], events[1][-1][0]) + FLUSH_CYCLES
    locks = [False, False]
    steps = []              # (cycle, step), in order
    step_next = 0
    bits = []               # (cycle, bit, frame_start), in order
    bit_next = 0
    bit_free = 0
    pending_high = None
    pins = []
    fifo_peak = 0
    pairs = []
    step_trace = []
    bit_trace = []
    report_every = max(1, last // 10)

    for cycle in range(last):
        inputs = []
        for n in range(2):
            record = schedule[n].get(cycle)
            if record is None:
                inputs.append(dict(valid=0, lock=locks[n], start=0))
                continue
            if record["frame_lock"] != locks[n]:
                result.lock_changes[n].append((cycle, record["frame_lock"]))
            locks[n] = record["frame_lock"]
            inputs.append(dict(valid=1, symbol=record["symbol"], snr=record["snr_code"], phase=record["phase"],
                               position=record["position"], start=record["start_seen"], lock=record["frame_lock"]))

        # deskew pair into the combiner
        pair = buffer.cycle(inputs)
        if pair is not None:
            (a_i, a_q), (b_i, b_q) = pair["symbols"]
            code_a, code_b = pair["snr"]
            pairs.append((cycle, a_i, a_q, b_i, b_q, code_a, code_b, int(pair["start"])))
            for k, step in enumerate(combine.pair(a_i, a_q, b_i, b_q, code_a, code_b, pair["start"])):
                steps.append((cycle + COMBINER_CYCLES + k * SECOND_STEP_CYCLES, step))

        # trellis steps and traceback bursts
        while step_next < len(steps) and steps[step_next][0] == cycle:
            step = steps[step_next][1]
            step_next += 1
            step_trace.append((cycle,) + step)
            before = len(decoder.output)
            decoder.step(*step)
            if len(decoder.output) > before:
                bit_free = max(bit_free, cycle + TRACEBACK_CYCLES)
                for bit, start in decoder.output[before:]:
                    bits.append((bit_free, bit, start))
                    bit_free += BIT_CYCLES

        # output port
        bit_valid = bit_data = bit_start = 0
        if bit_next < len(bits) and bits[bit_next][0] == cycle:
            _, bit_data, bit_start = bits[bit_next]
            bit_valid = 1
            bit_next += 1
            bit_trace.append((cycle, bit_data, bit_start))
        sample = port.cycle(bit_valid, bit_data, bit_start, 1, int(locks[0] or locks[1]))
        fifo_peak = max(fifo_peak, len(port.fifo))
        if sample is not None:
            pins.append((cycle, sample["data"], sample["valid"], sample["sof"], sample["lock"]))
            if sample["valid"]:
                if pending_high is None:
                    pending_high = (sample["data"], sample["sof"])
                else:
                    high, sof = pending_high
                    if sof:
                        result.frame_starts.append(len(result.bytes))
                    result.bytes.append((high << 4) | sample["data"])
                    pending_high = None

        if cycle % report_every == 0 and cycle:
            log(f"  core cycle {cycle:8d} of {last}: {len(pairs)} pairs, {len(steps)} steps,"
                f" {len(result.bytes)} bytes", quiet)

    weights = [(p[5] > 0) + 2 * (p[6] > 0) for p in pairs]
    result.status = dict(weights=[weights.count(k) for k in range(4)], skew=buffer.status_skew,
                         deskew=buffer.status_deskew(), overflow=port.overflow, bytes=port.bytes,
                         fifo_peak=fifo_peak, steps=len(steps), pairs=len(pairs), cycles=last,
                         misalignments=combine.misalignments, slip_breaks=buffer.slip_breaks)
    if trace is not None:
        trace["deskew"] = pairs
        trace["combiner"] = step_trace
        trace["viterbi"] = bit_trace
        trace["out_port"] = pins


def receive(settings, trace=False, quiet=False):
    """Run the transmitter and the receiver chain; return the decoded bytes and frame starts."""
    result = Result()
    traces = {} if trace else None
    started = time.time()

    source = transmitter.Transmitter(settings.frame_length, settings.seed)
    symbols = source.frames(settings.frames)
    result.transmitted = source.byte_stream()
    log(f"transmitter: {settings.frames} frames of {settings.frame_length} symbols,"
        f" {len(result.transmitted)} bytes", quiet)

    rng = np.random.default_rng(settings.seed + 1000)
    channels, total_delay = satellites(settings, rng)
    events = []
    for n, name in enumerate(STREAMS):
        sat = channels[n]
        sent = slip(symbols, sat.delay, settings) if settings.slipped == n else symbols
        codes = sat.adc_codes(sent, total_delay, rng)
        demod = demodulate(codes, traces, name)
        stream_events, sync = synchronize(demod, settings.frame_length, settings.adc_ppm, traces, name)
        events.append(stream_events)
        locked = [k for k, r in enumerate(demod.symbols) if r[3] and r[4]]
        log(f"stream {name.upper()}: delay {sat.delay}, {sat.level_dbfs:+.0f} dBFS, {sat.es_n0_db:.1f} dB,"
            f" {sat.frequency_offset / 1e3:+.0f} kHz, {len(demod.symbols)} symbols, demodulator lock from symbol"
            f" {locked[0] if locked else None}, SNR code {demod.code}, UW misses {sync.uw_misses}"
            f" ({time.time() - started:.1f} s)", quiet)

    run_core(events, settings, result, traces, quiet)
    result.traces = traces or {}
    none, a_only, b_only, both = result.status["weights"]
    log(f"pairs weighted: both {both}, A only {a_only}, B only {b_only}, neither {none},"
        f" misalignment breaks {result.status['misalignments']}, slip breaks {result.status['slip_breaks']}", quiet)
    log(f"core: {result.status['pairs']} pairs, {result.status['steps']} trellis steps,"
        f" {len(result.bytes)} bytes, SKEW {result.status['skew']}, DESKEW_STATUS 0x{result.status['deskew']:04x},"
        f" output FIFO peak {result.status['fifo_peak']}, overflow {int(result.status['overflow'])}"
        f" ({time.time() - started:.1f} s)", quiet)
    return result


def compare(result, frame_length):
    """Match each decoded frame, from one frame start to the next, with a transmitted frame."""
    sent = result.transmitted
    size = transmitter.frame_bytes(frame_length)
    got = np.array(result.bytes, dtype=np.int64)
    summary = dict(decoded=len(got), first=None, frame=None, errors=None, start_errors=None, cut=0, lost=0,
                   error_frames=[], pieces={})
    if not len(got) or not result.frame_starts or result.frame_starts[0] != 0:
        return summary
    frames = len(sent) // size
    bounds = list(result.frame_starts) + [len(got)]
    errors = 0
    start_errors = 0
    previous = None
    for k in range(len(bounds) - 1):
        piece = got[bounds[k]:bounds[k + 1]]
        # the first frame may be any, a later one the next or, after a break, one further on
        candidates = range(frames) if previous is None else range(previous + 1, min(previous + 3, frames))
        best = None
        for f in candidates:
            reference = sent[f * size:(f + 1) * size]
            shared = min(len(piece), len(reference))
            count = int(np.count_nonzero(piece[:shared] != reference[:shared]))
            if best is None or count < best[1]:
                best = (f, count)
        if best is None:
            errors += len(piece)
            continue
        frame, count = best
        if previous is None:
            summary.update(first=frame * size, frame=frame)
        elif frame != previous + 1:
            summary["lost"] += frame - previous - 1
        if len(piece) > size:
            start_errors += 1
            count += len(piece) - size
        elif len(piece) < size and k < len(bounds) - 2:
            summary["cut"] += 1
        if count:
            summary["error_frames"].append(frame)
        summary["pieces"][frame] = len(piece)
        errors += count
        previous = frame
    summary.update(errors=errors, start_errors=start_errors)
    return summary


TRACE_COLUMNS = dict(
    frontend="i q",
    demodulator="sample i q snr_code carrier_lock timing_lock",
    frame_sync="cycle i q snr_code position start_seen frame_lock rotation confirmed",
    deskew="cycle a_i a_q b_i b_q a_snr_code b_snr_code data_start",
    combiner="cycle soft0 soft1 erase0 erase1 frame_start",
    viterbi="cycle bit frame_start",
    out_port="cycle data valid sof lock")


def write_traces(traces, folder):
    os.makedirs(folder, exist_ok=True)
    for name, rows in traces.items():
        with open(os.path.join(folder, f"{name}.txt"), "w") as out:
            unit = name[:-2] if name.endswith(("_a", "_b")) else name
            out.write(f"# generated by receiver.py: {TRACE_COLUMNS[unit]}\n")
            for row in rows:
                out.write(" ".join(str(int(v)) for v in row) + "\n")


SWEEP_FRAME = 3


def sweep_case(job):
    """One run of the slip sweep: the satellite is off by one symbol from `position` of frame SWEEP_FRAME."""
    base, satellite, shift, position = job
    delay = max(base.skew, 0) if satellite == 0 else max(-base.skew, 0)
    # a repeat shifts the symbols after the repeated one, a drop those from the dropped one on
    index = SWEEP_FRAME * base.frame_length + position - (1 if shift > 0 else 0)
    settings = copy.copy(base)
    settings.slipped, settings.slip_symbol, settings.slip_shift = satellite, index + delay, shift
    result = receive(settings, quiet=True)
    summary = compare(result, base.frame_length)
    return dict(satellite=satellite, shift=shift, position=position, summary=summary,
                overflow=result.status["overflow"], misalignments=result.status["misalignments"],
                slip_breaks=result.status["slip_breaks"])


def slip_sweep(base, last, jobs):
    """Slip each satellite one symbol late and early at each of the last `last` positions of a frame.
    Returns the number of runs that sent a wrong byte or did not resume with the next frame whole."""
    size = transmitter.frame_bytes(base.frame_length)
    cases = [(base, satellite, shift, base.frame_length - k) for satellite in (0, 1) for shift in (1, -1)
             for k in range(last, 0, -1)]
    print(f"slip sweep: {len(cases)} runs, slips in frame {SWEEP_FRAME}, {size} bytes a frame, {jobs} processes",
          flush=True)
    print("sat  slip   position  frame bytes sent  byte errors  next frame  misalignment  slip breaks", flush=True)
    groups = {}
    failed = 0
    with multiprocessing.Pool(jobs) as pool:
        for run in pool.imap(sweep_case, cases):
            summary = run["summary"]
            sent = summary["pieces"].get(SWEEP_FRAME, 0)
            whole = summary["pieces"].get(SWEEP_FRAME + 1) == size
            bad = (summary["errors"] is None or summary["errors"] > 0 or summary["start_errors"] > 0
                   or summary["lost"] > 0 or run["overflow"] or not whole)
            failed += int(bad)
            name = (STREAMS[run["satellite"]].upper(), "late" if run["shift"] > 0 else "early")
            group = groups.setdefault(name, dict(runs=0, failed=0, sent=[], caught=0))
            group["runs"] += 1
            group["failed"] += int(bad)
            group["sent"].append(sent)
            group["caught"] += int(run["misalignments"] > 0)
            print(f"{name[0]:3s}  {name[1]:5s}  {run['position']:8d}  {sent:16d}  {summary['errors']!s:>11s}"
                  f"  {'whole' if whole else 'NOT WHOLE':>10s}  {run['misalignments']:12d}  {run['slip_breaks']:11d}"
                  f"{'  FAIL' if bad else ''}", flush=True)
    print("slip sweep summary:")
    for (satellite, direction), group in groups.items():
        print(f"  {satellite} {direction:5s}: {group['runs']} runs, {group['failed']} failed, frame bytes sent"
              f" {min(group['sent'])} to {max(group['sent'])} of {size}, {group['caught']} caught by the detector")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Receiver chain model driven by the transmitter model")
    parser.add_argument("--frame", type=int, default=1056, help="frame length N in symbols")
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--skew", type=int, default=100, help="delay of A minus delay of B, symbols")
    parser.add_argument("--es-n0", type=float, default=10.0, help="Es/N0 of both satellites, dB")
    parser.add_argument("--es-n0-b", type=float, default=None, help="Es/N0 of B if it differs, dB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", choices=("a", "b"), default=None, help="satellite to block")
    parser.add_argument("--block-first", type=int, default=0, help="first blocked symbol time")
    parser.add_argument("--block-length", type=int, default=0, help="blocked symbols")
    parser.add_argument("--silent", action="store_true", help="the blocked tuner delivers no noise either")
    parser.add_argument("--combiner", type=lambda v: int(v, 0), default=0, help="COMBINER register")
    parser.add_argument("--adc-ppm", type=float, default=0.0, help="adc_clk offset against core_clk")
    parser.add_argument("--timing-ppm", type=float, default=0.0,
                        help="symbol clock offset of A against adc_clk (B gets the opposite)")
    parser.add_argument("--slip", choices=("a", "b"), default=None, help="satellite that slips one symbol")
    parser.add_argument("--slip-at", type=int, default=0, help="receiver symbol time of the slip")
    parser.add_argument("--slip-earlier", action="store_true", help="drop a symbol instead of repeating one")
    parser.add_argument("--flip-expected", type=int, default=None,
                        help="invert one expected byte (transmitted index) to check that errors are caught")
    parser.add_argument("--trace", default=None, help="folder for per-unit traces")
    parser.add_argument("--slip-sweep", type=int, default=0,
                        help="slip each satellite late and early at each of the last N positions of a frame")
    parser.add_argument("--jobs", type=int, default=2, help="processes for the slip sweep")
    arguments = parser.parse_args()

    es_n0_b = arguments.es_n0 if arguments.es_n0_b is None else arguments.es_n0_b
    settings = Settings(frame_length=arguments.frame, frames=arguments.frames, skew=arguments.skew,
                        es_n0_db=(arguments.es_n0, es_n0_b), seed=arguments.seed,
                        blocked=STREAMS.index(arguments.block) if arguments.block else None,
                        block_first=arguments.block_first, block_length=arguments.block_length,
                        silent_blockage=arguments.silent, combiner_config=arguments.combiner,
                        adc_ppm=arguments.adc_ppm, timing_ppm=(arguments.timing_ppm, -arguments.timing_ppm),
                        slipped=STREAMS.index(arguments.slip) if arguments.slip else None,
                        slip_symbol=arguments.slip_at, slip_shift=-1 if arguments.slip_earlier else 1)
    if arguments.slip_sweep:
        if arguments.frames < SWEEP_FRAME + 3 or arguments.slip:
            sys.exit(f"--slip-sweep needs --frames {SWEEP_FRAME + 3} or more and no --slip")
        failed = slip_sweep(settings, arguments.slip_sweep, arguments.jobs)
        print(f"slip sweep: {failed} runs failed")
        print("FAIL" if failed else "PASS")
        sys.exit(1 if failed else 0)

    result = receive(settings, trace=arguments.trace is not None)
    if arguments.trace:
        write_traces(result.traces, arguments.trace)
        print(f"traces written to {arguments.trace}")
    if arguments.flip_expected is not None:
        result.transmitted[arguments.flip_expected] ^= 0xFF
        print(f"expected byte {arguments.flip_expected} inverted")

    summary = compare(result, arguments.frame)
    symbol_cycles = SAMPLE_CYCLES * 4
    for name, changes in zip(STREAMS, result.lock_changes):
        text = ", ".join(f"{'gained' if state else 'lost'} at symbol {int(c // symbol_cycles)}"
                         for c, state in changes)
        print(f"frame lock {name.upper()}: {text or 'never'}")
    print(f"decoded bytes: {summary['decoded']}")
    if summary["errors"] is None:
        print("FAIL: no frame-aligned bytes decoded")
        sys.exit(1)
    print(f"first decoded byte is transmitted byte {summary['first']} (frame {summary['frame']}, byte 0)")
    print(f"byte errors after lock: {summary['errors']}, misplaced frame starts: {summary['start_errors']}")
    print(f"frames cut short: {summary['cut']}, frames lost: {summary['lost']},"
          f" misalignment breaks: {result.status['misalignments']}, slip breaks: {result.status['slip_breaks']}")
    if summary["errors"] or summary["start_errors"] or result.status["overflow"]:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
