#!/usr/bin/env python3
"""Clock gating coverage check"""
import argparse
import os
import re
import sys

DEFAULT_UNITS = ["u_core.u_demod_a=0.95", "u_core.u_demod_b=0.95", "u_core.u_viterbi=0.60"]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--unit", action="append", help="PREFIX=LEAST_SHARE, an instance path and its least gated share")
    args = parser.parse_args()

    print(f"check_gating: reading {args.netlist}")
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    print(f"{len(instances)} instances, {len(cells)} library cells")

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

    # count each unit's flip-flops and those behind a clock gate
    failures = 0
    for entry in args.unit or DEFAULT_UNITS:
        prefix, least = entry.split("=")
        least = float(least)
        flops = [(name, cell, pins) for name, cell, pins in instances
                 if name.startswith(prefix + ".") and cells.get(cell, {}).get("kind") == "flop"]
        gated = 0
        gates = set()
        free = {}
        for name, cell, pins in flops:
            clock_pin = next(iter(cells[cell]["clocks"]))
            kind, source = clock_source(pins.get(clock_pin, ""))
            if kind == "gate":
                gated += 1
                gates.add(source)
            else:
                free[source] = free.get(source, 0) + 1
        if not flops:
            print(f"FAIL {prefix}: no flip-flop found")
            failures += 1
            continue
        share = gated / len(flops)
        print(f"{prefix}: {gated} of {len(flops)} flip-flops behind {len(gates)} clock gates ({100 * share:.1f}%)")
        for source, count in sorted(free.items(), key=lambda item: -item[1])[:3]:
            print(f"  {count} clocked from {source}")
        ok = share >= least
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {prefix} gated share {100 * share:.1f}%, at least {100 * least:.0f}%")

    print("check_gating: " + ("PASS" if not failures else f"FAIL ({failures} units)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
