#!/usr/bin/env python3
"""Stuck-at pattern generation for the scan chains"""
import argparse
import collections
import json
import multiprocessing
import os
import pickle
import random
import subprocess
import sys
import time
from pathlib import Path

import numpy

import sat_atpg
# the pickle of the model needs Model in scope
from atpg_model import FREE, MODE, STATE, Model  # noqa: F401

SEED = 20261224
SHIFT_HZ = 20e6
CLASSES = ["tied", "test_mode", "reset", "sram", "redundant", "unclassified", "not modeled", "spare"]

context = None


def log(message):
    print(f"atpg: {message}", flush=True)


# pattern files: one bit per model input, packed with the lowest input in the lowest bit
def write_patterns(path, rows):
    rows = numpy.asarray(rows, dtype=numpy.uint8)
    with open(path, "wb") as out:
        out.write(b"ATPGPAT1")
        out.write(numpy.array([rows.shape[0], context.inputs], dtype=numpy.uint32).tobytes())
        out.write(rows.tobytes())


def read_patterns(path):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"ATPGPAT1":
        raise SystemExit(f"atpg: {path} is not a pattern file")
    count, width = numpy.frombuffer(data[8:16], dtype=numpy.uint32)
    if width != context.inputs:
        raise SystemExit(f"atpg: {path} has {width} inputs, the model {context.inputs}")
    return numpy.frombuffer(data[16:], dtype=numpy.uint8).reshape(count, (width + 7) // 8).copy()


def unpack(rows):
    return numpy.unpackbits(rows, axis=1, bitorder="little")[:, :context.inputs]


def pack(bits):
    return numpy.packbits(numpy.asarray(bits, dtype=numpy.uint8), axis=1, bitorder="little")


class FaultSimulator:
    def __init__(self, program, model_text, threads, folder):
        self.folder = folder
        self.process = subprocess.Popen([program, model_text, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        line = self.process.stdout.readline()
        if not line.startswith("ready"):
            raise SystemExit("atpg: the fault simulator did not start")
        log(f"fault simulator: {line.strip()}")

    def command(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()
        line = self.process.stdout.readline()
        if not line:
            raise SystemExit(f"atpg: the fault simulator stopped on: {text}")
        return line.strip()

    def detections(self, path):
        pairs = []
        with open(path) as source:
            for line in source:
                fault, pattern = line.split()
                pairs.append((int(fault), int(pattern)))
        return pairs

    def random(self, mode, seed, words, window, minimum, name):
        patterns = self.folder / f"{name}.pat"
        found = self.folder / f"{name}.det"
        reply = self.command(f"random {mode} {seed} {words} {window} {minimum} {patterns} {found}")
        return reply, read_patterns(patterns), self.detections(found)

    def simulate(self, rows, name):
        patterns = self.folder / f"{name}.pat"
        found = self.folder / f"{name}.det"
        write_patterns(patterns, rows)
        self.command(f"simulate {patterns} {found}")
        return self.detections(found)

    def reset(self, faults, name):
        listing = self.folder / f"{name}.list"
        listing.write_text("".join(f"{fault}\n" for fault in faults))
        self.command(f"reset {listing}")

    def good(self, rows, name):
        patterns = self.folder / f"{name}.pat"
        values = self.folder / f"{name}.good"
        write_patterns(patterns, rows)
        self.command(f"good {patterns} {values}")
        return values

    def close(self):
        self.process.stdin.write("quit\n")
        self.process.stdin.close()
        self.process.wait()


class Context:
    def __init__(self, model):
        self.model = model
        self.inputs = len(model.inputs)
        self.sat = sat_atpg.Context(model)
        self.fault_of = model.collapsed
        self.position_of = {fault: position for position, fault in enumerate(model.collapsed)}


def solve(job):
    """Test generation for one fault in a worker: capture first, then a shift cycle, then its class."""
    position, budget = job
    fault = context.fault_of[position]
    started = time.monotonic()
    if context.model.faults[fault][6] == "unmodeled":
        return position, "untestable", None, None, "not modeled", 0.0
    outcome = []
    for mode in (0, 1):
        status, assignment = sat_atpg.generate(context.sat, fault, mode, budget=budget)
        if status == "test":
            return position, "test", mode, assignment, None, time.monotonic() - started
        outcome.append(status)
    if "aborted" in outcome:
        return position, "aborted", None, None, None, time.monotonic() - started
    kind = sat_atpg.classify(context.sat, fault, budget)
    return position, "untestable", None, None, kind, time.monotonic() - started


def merge(cubes, assignment, mode):
    """Add a test to the first pattern of the same mode whose assigned inputs agree with it."""
    for cube_mode, cube in cubes:
        if cube_mode != mode:
            continue
        if all(cube.get(position, value) == value for position, value in assignment.items()):
            cube.update(assignment)
            return
    cubes.append((mode, dict(assignment)))


def fill(assignment, mode, generator):
    """A full pattern from a test's inputs, the rest random."""
    model = context.model
    bits = numpy.zeros(context.inputs, dtype=numpy.uint8)
    for position, (_, kind, _) in enumerate(model.inputs):
        if kind in (FREE, STATE):
            bits[position] = generator.getrandbits(1)
        elif kind == MODE:
            bits[position] = mode
    for position, value in assignment.items():
        if model.inputs[position][1] in (FREE, STATE):
            bits[position] = value
    return bits


def unit_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else (parts[0] if len(parts) == 2 else None)


def units_of_cells(model):
    """Unit of every cell: its own path, else that of the first cell it drives that has one."""
    readers = collections.defaultdict(list)
    for position, node in enumerate(model.nodes):
        for signal in node[4]:
            readers[signal].append(position)
    unit = [None] * len(model.nodes)
    for position in range(len(model.nodes) - 1, -1, -1):
        node = model.nodes[position]
        unit[position] = unit_of(node[0])
        if unit[position] is None:
            for reader in readers[node[3]]:
                if unit[reader] is not None:
                    unit[position] = unit[reader]
                    break
    return {node[0]: unit[position] or "(top level)" for position, node in enumerate(model.nodes)}


def main():
    global context
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of atpg_model.py")
    parser.add_argument("--simulator", required=True, help="fault_sim program")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflicts for each fault")
    parser.add_argument("--minutes", type=float, default=13.0, help="time for the whole run")
    parser.add_argument("--random-words", type=int, default=1024)
    parser.add_argument("--window", type=int, default=32, help="random words over which the detections are judged")
    parser.add_argument("--minimum", type=int, default=16, help="fewest new detections in the window to go on")
    parser.add_argument("--round", type=int, default=256, help="faults given to the SAT workers between simulations")
    arguments = parser.parse_args()
    started = time.monotonic()
    deadline = started + arguments.minutes * 60
    out = Path(arguments.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)

    # model and fault list
    with open(Path(arguments.model) / "model.pkl", "rb") as handle:
        model = pickle.load(handle)
    context = Context(model)
    faults = len(model.collapsed)
    log(f"{len(model.faults)} faults, {faults} after collapsing, {len(model.observed)} observed points, "
        f"{context.inputs} model inputs")
    simulator = FaultSimulator(arguments.simulator, str(Path(arguments.model) / "model.txt"), arguments.threads, work)

    status = ["undetected"] * faults
    kind_of = [None] * faults
    pattern_rows = []
    pattern_source = []

    def record(pairs):
        for position, _ in pairs:
            status[position] = "detected"

    # random capture patterns, then random shift cycles for the scan path
    for mode, label, words, window, minimum in ((0, "random", arguments.random_words, arguments.window, arguments.minimum),
                                                (1, "chain", 64, 4, 1)):
        reply, rows, pairs = simulator.random(mode, SEED + mode, words, window, minimum, f"random_{mode}")
        pattern_rows.extend(rows)
        pattern_source.extend([label] * len(rows))
        record(pairs)
        log(f"{label} patterns (scan_en={mode}): {reply}; {status.count('detected')} of {faults} detected")

    # static classes: a latch enable, and sites held at the stuck value by the settings alone
    for position, fault in enumerate(model.collapsed):
        if status[position] == "detected":
            continue
        if model.faults[fault][6] == "unmodeled":
            status[position], kind_of[position] = "untestable", "not modeled"
            continue
        _, _, value, signal, node, slot, flags = model.faults[fault]
        site = signal if node < 0 else model.nodes[node][4][slot]
        stuck = 0 if flags == "edge" else value
        if context.sat.constants[0][site] == stuck and context.sat.constants[1][site] == stuck:
            if context.sat.without_test[site] == stuck:
                kind = "tied"
            elif all(context.sat.without_reset[mode][site] != stuck for mode in (0, 1)):
                kind = "reset"
            else:
                kind = "test_mode"
            status[position], kind_of[position] = "untestable", kind
    log(f"held at the stuck value by the test settings: "
        f"{sum(1 for k in kind_of if k in ('tied', 'test_mode', 'reset'))} faults")

    # deterministic patterns on the remaining faults, in rounds between fault simulations
    generator = random.Random(SEED)
    targets = [position for position in range(faults) if status[position] == "undetected"]
    log(f"SAT test generation for {len(targets)} faults, {arguments.threads} workers, "
        f"{arguments.budget} conflicts each, until {arguments.minutes:.0f} minutes")
    inconsistent = 0
    attempted = 0
    sat_seconds = 0.0
    slowest = 0.0
    round_number = 0
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        cursor = 0
        while cursor < len(targets) and time.monotonic() < deadline:
            batch = []
            while cursor < len(targets) and len(batch) < arguments.round:
                if status[targets[cursor]] == "undetected":
                    batch.append(targets[cursor])
                cursor += 1
            if not batch:
                break
            results = pool.map(solve, [(position, arguments.budget) for position in batch], chunksize=4)
            cubes = []
            wanted = []
            for position, result, mode, assignment, kind, seconds in results:
                attempted += 1
                sat_seconds += seconds
                slowest = max(slowest, seconds)
                if result == "test":
                    merge(cubes, assignment, mode)
                    wanted.append(position)
                elif result == "untestable":
                    status[position], kind_of[position] = "untestable", kind
                else:
                    status[position] = "aborted"
            new_rows = [fill(cube, mode, generator) for mode, cube in cubes]
            if new_rows:
                rows = pack(new_rows)
                pairs = simulator.simulate(rows, "round")
                for pattern in sorted({pattern for _, pattern in pairs}):
                    pattern_rows.append(rows[pattern])
                    pattern_source.append("deterministic")
                record(pairs)
                for position in wanted:
                    if status[position] != "detected":
                        inconsistent += 1
                        status[position] = "aborted"
            round_number += 1
            counts = collections.Counter(status)
            log(f"round {round_number}: {attempted} of {len(targets)} faults tried, {counts['detected']} detected, "
                f"{counts['untestable']} untestable, {counts['aborted']} aborted, {len(pattern_rows)} patterns, "
                f"{time.monotonic() - started:.0f} s")
    not_tried = sum(1 for position in targets if status[position] == "undetected")
    if not_tried:
        log(f"time limit reached with {not_tried} faults not tried")

    # compaction: the patterns again in reverse order, keeping those that detect a fault first
    detected = [position for position in range(faults) if status[position] == "detected"]
    rows = numpy.array(pattern_rows, dtype=numpy.uint8)
    order = numpy.arange(len(rows))[::-1]
    simulator.reset(detected, "compaction")
    pairs = simulator.simulate(rows[order], "compaction")
    keep = sorted({int(order[pattern]) for _, pattern in pairs})
    if len(pairs) != len(detected):
        raise SystemExit(f"atpg: compaction detected {len(pairs)} faults, {len(detected)} expected")
    log(f"compaction: {len(rows)} patterns to {len(keep)}")
    rows = rows[keep]
    sources = [pattern_source[index] for index in keep]

    # final fault simulation in order, which every figure comes from
    simulator.reset(range(faults), "final")
    final = dict(simulator.simulate(rows, "final"))
    position_of = {fault: position for position, fault in enumerate(model.collapsed)}
    final_detected = set(final)
    if final_detected != set(detected):
        raise SystemExit(f"atpg: final simulation detected {len(final_detected)} faults, {len(detected)} expected")
    values = simulator.good(rows, "final")
    simulator.close()
    write_patterns(out / "patterns.pat", rows)
    os.replace(values, out / "patterns.good")
    with open(out / "patterns.txt", "w") as table:
        table.write("# pattern source scan_en\n")
        scan_en = [position for position, (_, kind, _) in enumerate(model.inputs) if kind == MODE][0]
        bits = unpack(rows)
        for index, label in enumerate(sources):
            table.write(f"{index} {label} {bits[index][scan_en]}\n")

    # per-fault results, uncollapsed
    with open(out / "faults.txt", "w") as listing:
        listing.write("# instance pin stuck-at status class first-pattern\n")
        for index, fault in enumerate(model.faults):
            representative = model.representative[index]
            position = position_of[representative]
            pattern = final.get(position, "-")
            kind = kind_of[position] or "-"
            listing.write(f"{fault[0]} {fault[1]} {fault[2]} {status[position]} {kind} {pattern}\n")

    summary = summarize(model, status, kind_of, sources, rows, position_of, final)
    summary.update({"inconsistent": inconsistent, "not_tried": not_tried, "attempted": attempted,
                    "sat_seconds": round(sat_seconds, 1), "slowest": round(slowest, 2), "budget": arguments.budget,
                    "seconds": round(time.monotonic() - started, 1), "threads": arguments.threads,
                    "window": arguments.window, "minimum": arguments.minimum})
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_report(out / "report.txt", summary)
    print((out / "report.txt").read_text(), end="")
    if inconsistent:
        raise SystemExit(f"atpg: {inconsistent} SAT tests not confirmed by the fault simulator")


def summarize(model, status, kind_of, sources, rows, position_of, final):
    weights = collections.Counter(model.representative)
    total = len(model.faults)
    collapsed = len(model.collapsed)
    by_status = collections.Counter()
    by_class = collections.Counter()
    by_status_collapsed = collections.Counter(status)
    for position, fault in enumerate(model.collapsed):
        by_status[status[position]] += weights[fault]
        if status[position] == "untestable":
            by_class[kind_of[position]] += weights[fault]
    units = collections.Counter()
    unit_totals = collections.Counter()
    cell_units = units_of_cells(model)
    for index, fault in enumerate(model.faults):
        position = position_of[model.representative[index]]
        unit = cell_units[fault[0]]
        unit_totals[unit] += 1
        if status[position] in ("undetected", "aborted"):
            units[unit] += 1
    by_status["untestable"] += model.spare_faults
    by_class["spare"] += model.spare_faults
    total += model.spare_faults
    untestable = by_status["untestable"]
    detected = by_status["detected"]
    longest = max(len(chain) for chain in model.chains)
    count = len(rows)
    cycles = (count + 1) * longest + count
    return {
        "faults": total, "collapsed": collapsed, "detected": detected, "untestable": untestable,
        "aborted": by_status["aborted"], "undetected": by_status["undetected"],
        "collapsed_status": dict(by_status_collapsed),
        "classes": {kind: by_class.get(kind, 0) for kind in CLASSES},
        "fault_coverage": 100.0 * detected / total,
        "test_coverage": 100.0 * detected / (total - untestable),
        "patterns": count, "pattern_sources": dict(collections.Counter(sources)),
        "longest_chain": longest, "chains": [len(chain) for chain in model.chains],
        "tester_cycles": cycles, "tester_ms": 1000.0 * cycles / SHIFT_HZ,
        "worst_units": [(unit, units[unit], unit_totals[unit]) for unit, _ in units.most_common(10)],
    }


def write_report(path, summary):
    lines = ["Stuck-at ATPG of srx_chip", ""]
    lines.append(f"Faults: {summary['faults']} on standard cell pins, {summary['collapsed']} after collapsing")
    lines.append(f"Detected: {summary['detected']}")
    lines.append(f"Untestable: {summary['untestable']}")
    for kind, count in summary["classes"].items():
        lines.append(f"  {kind}: {count}")
    lines.append(f"Aborted: {summary['aborted']}")
    lines.append(f"Undetected: {summary['undetected']}")
    lines.append(f"Fault coverage: {summary['fault_coverage']:.2f}%")
    lines.append(f"Test coverage: {summary['test_coverage']:.2f}%")
    sources = summary["pattern_sources"]
    lines.append(f"Patterns: {summary['patterns']} ({sources.get('random', 0)} random capture, "
                 f"{sources.get('chain', 0)} random shift, {sources.get('deterministic', 0)} deterministic)")
    lines.append(f"Tester time: {summary['tester_cycles']} cycles of {summary['longest_chain']} per load at 20 MHz, "
                 f"{summary['tester_ms']:.2f} ms")
    lines.append("Undetected and aborted faults by unit:")
    for unit, count, total in summary["worst_units"]:
        lines.append(f"  {unit}: {count} of {total}")
    lines.append("")
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
