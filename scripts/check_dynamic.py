#!/usr/bin/env python3
"""Dynamic supply droop check"""
import argparse
import csv
import json
import os
import re
import sys

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "pad_power_mw")


class Failure(Exception):
    pass


def figure(value):
    return f"{value:.4g}" if abs(value) < 1e4 else f"{value:.0f}"


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            figures = json.load(stream).get("figures")
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path} ({getattr(error, 'strerror', None) or error})")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    figures = {name: float(figures[name]) for name in FIGURES}
    if figures["power_mw"] <= figures["pad_power_mw"]:
        raise Failure(f"{path}: power_mw {figures['power_mw']:g} is not above pad_power_mw {figures['pad_power_mw']:g}")
    return figures


def read_capacitance(path, supply):
    column = f"capacitance_ff_{supply:.2f}".replace(".", "v")
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    if not rows or column not in rows[0]:
        raise Failure(f"{path} has no column {column} for {supply:g} V")
    try:
        return {row["cell"]: float(row[column]) * 1e-15 for row in rows}
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: a row without a cell name or a {column} figure")


def count_decaps(path, masters):
    """Count the components whose master is a decap cell, reading every COMPONENTS statement."""
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*COMPONENTS\s+\d+\s*;", line)), None)
    if start is None:
        raise Failure(f"{path} has no COMPONENTS section")
    declared = int(lines[start].split()[1])

    # join statements that run over several lines
    counts = dict.fromkeys(masters, 0)
    total = 0
    statement, first = "", None
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line.startswith("END COMPONENTS"):
            break
        if not line or line.startswith("#"):
            continue
        statement, first = f"{statement} {line}", first or number + 1
        if not line.endswith(";"):
            continue
        match = re.fullmatch(r"\s*-\s+\S+\s+(\S+)(\s+\+.*)?;", statement)
        if not match:
            raise Failure(f"{path}:{first}: component not understood")
        total += 1
        if match.group(1) in counts:
            counts[match.group(1)] += 1
        statement, first = "", None
    else:
        raise Failure(f"{path} has no END COMPONENTS")
    if statement:
        raise Failure(f"{path}:{first}: component not understood")
    if total != declared:
        raise Failure(f"{path}: {total} components where COMPONENTS declares {declared}")
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", action="append", required=True, metavar="[LABEL=]RUN",
                        help="sign-off output folder with report.json; give it twice with labels for two runs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--capacitance", required=True, help="table of scripts/decap_capacitance.py")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--period", type=float, default=8.4688, help="core clock period in ns")
    parser.add_argument("--scale", type=float, default=1.25, help="power above the run's")
    parser.add_argument("--budget-mv", type=float, default=60.0)
    parser.add_argument("--label", default="peak", help="the label of a run given without one")
    parser.add_argument("--package-max", action="append", required=True, metavar="LABEL=PC",
                        help="charge a cycle that the package and board may be asked for in that run")
    args = parser.parse_args()

    # name the runs
    runs = {}
    for entry in args.power:
        label, folder = entry.split("=", 1) if re.match(r"\w+=", entry) else (args.label, entry)
        if label in runs:
            raise Failure(f"two runs labelled {label}")
        runs[label] = folder
    limits = {}
    for entry in args.package_max:
        label, _, value = entry.partition("=")
        if label not in runs:
            raise Failure(f"no run labelled {label} for --package-max {entry}")
        try:
            limits[label] = float(value) * 1e-12
        except ValueError:
            raise Failure(f"--package-max {entry} is not LABEL=PC")
    print(f"check_dynamic: {len(runs)} run{'s' if len(runs) > 1 else ''}, {args.supply:g} V, {args.period:g} ns, "
          f"power x {args.scale:g}, budget {args.budget_mv:g} mV")

    # sum the decaps, all between VDD and VSS
    capacitance = read_capacitance(args.capacitance, args.supply)
    print(f"check_dynamic: reading {args.def_path}")
    counts, total = count_decaps(args.def_path, capacitance)
    on_die = sum(counts[cell] * capacitance[cell] for cell in counts)
    listing = ", ".join(f"{counts[cell]} {cell} ({figure(1e15 * capacitance[cell])} fF)" for cell in sorted(counts))
    print(f"VDD/VSS decaps: {listing} of {total} components, {figure(1e9 * on_die)} nF")
    print("IOVDD/IOVSS decaps: 0, the I/O supply gets none")
    print("The logic's own capacitance is left out, so each droop is an upper bound.")

    # set the charge of one cycle against the decaps
    budget = args.budget_mv * 1e-3
    charges = {}
    for label, folder in runs.items():
        print(f"check_dynamic: reading {os.path.join(folder, 'report.json')}")
        figures = read_figures(folder)
        parts = ", ".join(f"{name.replace('_power_mw', '')} {figure(figures[name])}" for name in FIGURES[1:])
        print(f"{label}: {figure(figures['power_mw'])} mW at the typical corner, {parts}")
        core = figures["power_mw"] - figures["pad_power_mw"]
        current = core * 1e-3 / args.supply
        charge = current * args.period * 1e-9 * args.scale
        package = max(0.0, charge - on_die * budget)
        charges[label] = charge
        droop = f"droop {figure(1e3 * charge / on_die)} mV" if on_die > 0 else "no droop figure without decaps"
        print(f"{label}: core {figure(core)} mW, {figure(1e3 * current)} mA, {figure(1e12 * charge)} pC a cycle, "
              f"{droop}, package {figure(1e12 * package)} pC a cycle, budget needs {figure(1e9 * charge / budget)} nF")
    if on_die <= 0:
        raise Failure(f"{args.def_path} has no decap cells of {args.capacitance}")

    # hold each run's package share to the figure that the integration notes give
    failed = []
    for label, limit in limits.items():
        package = max(0.0, charges[label] - on_die * budget)
        ok = package <= limit
        print(f"{'PASS' if ok else 'FAIL'} {label}: package {figure(1e12 * package)} pC a cycle, "
              f"at most {figure(1e12 * limit)} pC")
        if not ok:
            failed.append(label)
    if failed:
        print(f"FAIL dynamic: {', '.join(failed)} over the package share at {args.budget_mv:g} mV, "
              f"{figure(1e9 * on_die)} nF of decaps")
        return 1
    print(f"PASS dynamic: every package share within its figure at {args.budget_mv:g} mV, "
          f"{figure(1e9 * on_die)} nF of decaps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL dynamic: {failure}")
        sys.exit(1)
