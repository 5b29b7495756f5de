#!/usr/bin/env python3
"""Clock gating coverage check"""
import argparse
import os
import re
import sys

DEFAULT_UNITS = ["u_core.u_demod_a", "u_core.u_demod_b", "u_core.u_viterbi"]
DEFAULT_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ungated_registers.txt")


def read_liberty(path):
    """Output pins, clock pins, single-input cells and sequential kinds of each cell."""
    cells = {}
    name = None
    pin = None
    for line in open(path):
        cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if cell:
            name = cell.group(1)
            cells[name] = {"outputs": set(), "inputs": set(), "clocks": set(), "kind": None}
            continue
        if name is None:
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if direction and pin and direction.group(1) in ("input", "output"):
            cells[name][direction.group(1) + "s"].add(pin)
        if re.match(r"\s*clock\s*:\s*\"?true", line) and pin:
            cells[name]["clocks"].add(pin)
        if re.match(r"\s*ff\s*\(", line):
            cells[name]["kind"] = "flop"
        elif re.match(r"\s*latch\s*\(", line):
            cells[name]["kind"] = cells[name]["kind"] or "latch"
        if re.match(r"\s*clock_gating_integrated_cell", line):
            cells[name]["kind"] = "clock_gate"
    return cells


def read_netlist(path):
    """Instances as (name, cell, {pin: net}) of a flat gate-level netlist."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((name.lstrip("\\"), cell, pins))
    return instances


def glob_regex(pattern):
    """A pattern in which * stands for any text and ? for one character; brackets are literal."""
    return "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)


def read_list(path):
    """Listed registers as [pattern, reason]; an indented line continues the reason above it."""
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            if not entries:
                raise SystemExit(f"{path}:{number}: a reason without a register")
            entries[-1][1] += " " + line.strip()
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise SystemExit(f"{path}:{number}: {fields[0]} has no reason")
        entries.append([fields[0], fields[1].strip()])
    return entries


def register_of(instance):
    """The RTL register of a flip-flop: its name before the synthesis suffix, without bit selects."""
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def applies(pattern, unit):
    """Whether a listed pattern lies inside a unit, judged on the unit's own path levels."""
    levels = unit.split(".")
    heads = pattern.split(".")[:len(levels)]
    return len(heads) == len(levels) and all(re.fullmatch(glob_regex(head), level)
                                             for head, level in zip(heads, levels))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--unit", action="append", help="instance path of a unit whose flip-flops must be gated")
    parser.add_argument("--list", default=DEFAULT_LIST, help="registers allowed on the free clock, with reasons")
    args = parser.parse_args()
    units = args.unit or DEFAULT_UNITS

    print(f"check_gating: reading {args.netlist}")
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    listed = read_list(args.list)
    print(f"{len(instances)} instances, {len(cells)} library cells, {len(listed)} listed registers in {args.list}")

    # map each net to the instance and cell that drive it
    driver = {}
    for name, cell, pins in instances:
        for pin in cells.get(cell, {}).get("outputs", ()):
            if pins.get(pin):
                driver[pins[pin]] = (name, cell, pins)

    def clock_source(net):
        """Walk back through buffers and inverters to a clock gate, another driver or a port."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in driver:
                return "port", net
            name, cell, pins = driver[net]
            info = cells[cell]
            if info["kind"] == "clock_gate":
                return "gate", name
            if len(info["inputs"]) == 1 and info["kind"] is None:
                net = pins.get(next(iter(info["inputs"])))
                continue
            return "other", name
        return "loop", net

    # every listed register must lie in a checked unit, unless the run names its own units
    failures = 0
    if not args.unit:
        for pattern, _ in listed:
            if not any(applies(pattern, unit) for unit in units):
                print(f"FAIL listed {pattern}: in none of the checked units")
                failures += 1

    # sort each unit's flip-flops into gated, listed and neither
    for unit in units:
        flops = [(name, cell, pins) for name, cell, pins in instances
                 if name.startswith(unit + ".") and cells.get(cell, {}).get("kind") == "flop"]
        if not flops:
            print(f"FAIL {unit}: no flip-flop found")
            failures += 1
            continue
        patterns = [(pattern, re.compile(glob_regex(pattern))) for pattern, _ in listed if applies(pattern, unit)]
        gates = set()
        gated = 0
        matched = {pattern: 0 for pattern, _ in patterns}
        unlisted = {}
        for name, cell, pins in flops:
            clock_pin = next(iter(cells[cell]["clocks"]))
            kind, source = clock_source(pins.get(clock_pin, ""))
            if kind == "gate":
                gated += 1
                gates.add(source)
                continue
            register = register_of(name)
            hit = next((pattern for pattern, regex in patterns if regex.fullmatch(register)), None)
            if hit:
                matched[hit] += 1
            else:
                key = (register, source)
                unlisted[key] = unlisted.get(key, 0) + 1

        free = len(flops) - gated
        print(f"{unit}: {gated} of {len(flops)} flip-flops behind {len(gates)} clock gates "
              f"({100 * gated / len(flops):.1f}%), {free - sum(unlisted.values())} listed, "
              f"{sum(unlisted.values())} neither")
        for pattern, count in matched.items():
            print(f"  listed {count:4d} {pattern}")

        problems = 0
        if unlisted:
            print(f"FAIL {unit}: {sum(unlisted.values())} flip-flops neither behind a gate nor listed")
            for (register, source), count in sorted(unlisted.items(), key=lambda item: -item[1])[:10]:
                print(f"  {count:4d} {register}, clocked from {source}")
            problems += 1
        for pattern, count in matched.items():
            if not count:
                print(f"FAIL {unit}: listed {pattern} matches no ungated flip-flop")
                problems += 1
        if not problems:
            print(f"PASS {unit}: every flip-flop is behind a gate or listed")
        failures += problems

    print("check_gating: " + ("PASS" if not failures else f"FAIL ({failures} {'problem' if failures == 1 else 'problems'})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
