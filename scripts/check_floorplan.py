#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import csv
import math
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
TUNER_ORDER = [f"adc_a[{bit}]" for bit in range(9, -1, -1)] + ["adc_clk"] + [f"adc_b[{bit}]" for bit in range(10)]


def read_settings(path):
    """Plain 'set name value' lines and braced lists of the settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        name, value = match.groups()
        settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes.setdefault(macro, words[1])
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        name, master = head.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place:
            x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            components[name.replace("\\", "")] = (master, None, None, None)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    return units, die, rows, components, nets.group(1) if nets else ""


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        self.failures += not ok


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b, grid=0.005):
    return a[0] < b[2] - grid and b[0] < a[2] - grid and a[1] < b[3] - grid and b[1] < a[3] - grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chain-spread", type=float, default=0.01, help="allowed spread of chain lengths")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so halos are only counted")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [f"{platform}/{name}.lef" for name in
                        ("sg13g2_stdcell", "sg13g2_io", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    print(f"check_floorplan: reading {args.def_path}")
    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(lefs)
    units, die, rows, components, nets = read_def(args.def_path)
    result = Checker()

    # core from the rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + float(settings["row_height"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core {core_width:.1f} x {core_height:.1f} um")

    # utilization, with the core side set by area or by the SRAM row
    unplaced = [name for name, c in components.items() if c[1] is None]
    result.check(not unplaced, f"every component placed ({len(unplaced)} not)")
    macros = {n: c for n, c in components.items() if classes.get(c[0]) == "BLOCK"}
    pads = {n: c for n, c in components.items() if classes.get(c[0]) == "PAD"}
    cells = {n: c for n, c in components.items() if classes.get(c[0]) == "CORE"
             and not re.match(r"sg13g2_(fill|decap)", c[0])}
    placed_cells = {n: c for n, c in cells.items() if c[1] is not None}
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values())
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    sram_width = max(sizes[m][0] for m in settings["sram_masters"])
    halo = float(settings["macro_halo"])
    row_width = (float(settings["west_column_min"]) + 2 * halo + 2 * sram_width + float(settings["sram_gap"])
                 + float(settings["east_column_min"]))
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")
    # before the tree and the repairs, judge the area that the floorplan sized the core for
    if args.global_placement:
        growth = float(settings["cell_area_growth"])
        utilization = (growth * cell_area + macro_area) / (core_width * core_height)
        print(f"utilization {100 * utilization:.1f}% with the cell area grown by {growth} for the tree and repairs")
    if core_width > row_width + 2 * float(settings["site_width"]) + 1.0:
        result.check(abs(utilization - target) <= tolerance,
                     f"utilization {100 * utilization:.1f}% within {100 * tolerance:.0f} points of {100 * target:.0f}%")
    else:
        result.check(utilization <= target + tolerance,
                     f"core set by the SRAM row ({row_width:.1f} um), utilization {100 * utilization:.1f}% "
                     f"at most {100 * (target + tolerance):.0f}%")
        result.check(core_width >= row_width - 1.0, f"core width {core_width:.1f} um holds the SRAM row {row_width:.1f} um")

    # macros: orientation, inside the core, halos, columns
    bad_orient = [n for n, c in macros.items() if ORIENTATIONS.get(c[3]) not in ("R0", "MX")]
    result.check(len(macros) == 10, f"ten SRAMs ({len(macros)})")
    result.check(not bad_orient, f"SRAM orientations R0 or MX only ({', '.join(bad_orient) or 'all'})")
    boxes = {n: box(c, sizes) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 0.01 or b[1] < core[1] - 0.01
               or b[2] > core[2] + 0.01 or b[3] > core[3] + 0.01]
    result.check(not outside, f"SRAMs inside the core ({', '.join(outside) or 'all'})")
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    result.check(not clash, f"SRAMs do not overlap ({len(clash)} pairs)")
    west = min(b[0] for b in boxes.values()) - core[0] - halo
    east = core[2] - max(b[2] for b in boxes.values()) - halo
    result.check(west >= float(settings["west_column_min"]) - 0.5,
                 f"west logic column {west:.1f} um, at least {settings['west_column_min']}")
    result.check(east >= float(settings["east_column_min"]) - 0.5,
                 f"east logic column {east:.1f} um, at least {settings['east_column_min']}")
    intruders = []
    for name, cell in placed_cells.items():
        cell_box = box(cell, sizes)
        for macro_box in boxes.values():
            if overlaps(cell_box, (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)):
                intruders.append(name)
                break
    if args.global_placement:
        print(f"NOTE {len(intruders)} cells inside a {halo:g} um SRAM halo before legalization")
    else:
        result.check(not intruders, f"no cell inside a {halo:g} um SRAM halo ({len(intruders)} found"
                     + (f", e.g. {intruders[0]})" if intruders else ")"))

    # SRAM roles: strip order north to south and the side their pins face
    roles = settings["sram_roles"]
    role_of = {}
    for role, pattern, strip, orient, column in zip(*[iter(roles)] * 5):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        found = [n for n in macros if regex.match(n)]
        ok = len(found) == 1 and ORIENTATIONS.get(macros[found[0]][3]) == orient
        role_of.update((name, role) for name in found)
        result.check(ok, f"SRAM {role} is one macro in {orient} ({', '.join(found) or 'none'})")
    order = sorted(boxes, key=lambda n: -boxes[n][3])
    print("SRAMs north to south: " + ", ".join(f"{role_of.get(n, n)} {ORIENTATIONS[macros[n][3]]}" for n in order))

    # pads: sides and order of the list
    listed = {}
    with open(args.pads) as handle:
        for row in csv.DictReader(handle):
            listed.setdefault(row["side"], []).append(row)
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2

    def side_of(component):
        master, x, y, orient = component
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
            cx, cy = x + height / 2, y + width / 2
        offsets = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
        return min(offsets, key=offsets.get), cx, cy

    placed = {}
    for side, entries in listed.items():
        missing = [e["instance"] for e in entries if e["instance"] not in pads]
        result.check(not missing, f"{side} pads of the list are in the layout ({', '.join(missing) or 'all'})")
        for entry in entries:
            if entry["instance"] in pads:
                placed[entry["instance"]] = side_of(pads[entry["instance"]])
        wrong = [e["instance"] for e in entries if e["instance"] in placed and placed[e["instance"]][0] != side]
        result.check(not wrong, f"{side} pads on the {side} side ({', '.join(wrong) or 'all'})")
        along = {"west": lambda p: -p[2], "east": lambda p: p[2], "north": lambda p: p[1], "south": lambda p: p[1]}[side]
        names = [e["instance"] for e in entries if e["instance"] in placed]
        in_layout = sorted(names, key=lambda n: along(placed[n]))
        result.check(in_layout == names, f"{side} pads in the list's order")

    # tuner order, counterclockwise from the north
    def around(item):
        side, cx, cy = item
        rank = {"north": 0, "west": 1, "south": 2, "east": 3}[side]
        position = {"north": -cx, "west": -cy, "south": cx, "east": cy}[side]
        return rank, position

    ports = {e["instance"]: e["port"] for entries in listed.values() for e in entries}
    tuner = [ports[n] for n in sorted(placed, key=lambda n: around(placed[n])) if ports[n] in TUNER_ORDER]
    result.check(tuner == TUNER_ORDER, "tuner pins counterclockwise from the north: " + " ".join(tuner))

    # scan chains
    chains = {}
    with open(args.chains) as handle:
        for row in csv.DictReader(handle):
            row["instance"] = row["instance"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append(row)
    lengths = [sum(1 for r in chains[c] if r["clock_tree"] != "lockup") for c in sorted(chains)]
    result.check(len(chains) == int(settings["scan_chains"]), f"{len(chains)} scan chains, {settings['scan_chains']} wanted")
    spread = (max(lengths) - min(lengths)) / max(1, sum(lengths) / len(lengths)) if lengths else 1
    result.check(spread <= args.chain_spread, f"chain lengths {lengths} within {100 * args.chain_spread:.0f}%")
    ends = [chains[c][-1]["instance"] for c in chains if "sync_first" in chains[c][-1]["instance"]]
    result.check(not ends, f"no chain ends on a synchronizer's first stage ({', '.join(ends) or 'none'})")
    unpaired = []
    for c in chains:
        members = [r["instance"] for r in chains[c] if r["clock_tree"] != "lockup"]
        for position, name in enumerate(members[:-1]):
            if "sync_first" in name and not members[position + 1].startswith(name.split("sync_first")[0] + "sync_rest"):
                unpaired.append(name)
    result.check(not unpaired, f"every synchronizer's first stage followed by its own second stage "
                               f"({len(unpaired)} not: {', '.join(unpaired[:3]) or 'none'})")
    absent = [r["instance"] for c in chains for r in chains[c] if r["instance"] not in components]
    result.check(not absent, f"chain members in the layout ({len(absent)} missing)")

    # signal layers
    result.check(settings["signal_layers"] == "Metal1-Metal5", f"signal layers {settings['signal_layers']}")
    high = re.findall(r"\b(TopMetal[12])\b", nets)
    result.check(not high, f"no signal wire above Metal5 ({len(high)} found)")

    print(f"check_floorplan: {result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
