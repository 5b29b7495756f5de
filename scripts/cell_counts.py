#!/usr/bin/env python3
"""Cell counts of a flat netlist"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match:
            master, name, body = match.groups()
            yield master, name.lstrip("\\"), dict(PIN.findall(body))


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if "IOPad" in master:
        return "pad"
    if re.match(r"sg13g2_(s?dfr|sdfb)", master):
        return "flop"
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill"
    return "logic"


def unit_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--csv")
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        cell = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))

    instances = list(read_instances(args.netlist))
    gated_nets = {pins.get("GCLK") for master, _, pins in instances if master.startswith("sg13g2_slgcp")}
    totals = collections.Counter()
    area = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for master, name, pins in instances:
        what = kind(master)
        totals[what] += 1
        area[what] += areas.get(master, 0.0)
        unit = units[unit_of(name, args.depth)]
        unit[what] += 1
        unit["area"] += areas.get(master, 0.0) if what not in ("pad", "macro") else 0.0
        if what == "flop" and pins.get("CLK") in gated_nets:
            totals["gated flop"] += 1
            unit["gated flop"] += 1

    cells = sum(totals[k] for k in ("logic", "flop", "buffer", "tie"))
    cell_area = sum(area[k] for k in ("logic", "flop", "buffer", "tie"))
    print(f"cells: {cells} (logic without buffers and ties {totals['logic'] + totals['flop']})")
    print(f"flops: {totals['flop']}, behind clock gates {totals['gated flop']}, clock gates "
          f"{sum(1 for m, _, _ in instances if m.startswith('sg13g2_slgcp'))}")
    print(f"buffers {totals['buffer']}, ties {totals['tie']}, pads {totals['pad']}, macros {totals['macro']}")
    print(f"standard-cell area: {cell_area:.0f} um2, macros {area['macro']:.0f} um2")
    rows = []
    print(f"{'unit':40s} {'logic':>7s} {'flops':>6s} {'gated':>6s} {'buffers':>7s} {'area um2':>10s}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]["area"]):
        if not (count["logic"] or count["flop"]):
            continue
        print(f"{unit:40s} {count['logic']:7d} {count['flop']:6d} {count['gated flop']:6d} "
              f"{count['buffer']:7d} {count['area']:10.0f}")
        rows.append((unit, count["logic"], count["flop"], count["gated flop"], count["buffer"], round(count["area"])))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,logic,flops,gated_flops,buffers,area_um2\n")
            for row in rows:
                out.write(",".join(map(str, row)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
