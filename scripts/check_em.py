#!/usr/bin/env python3
"""Supply current density check"""
import argparse
import collections
import csv
import glob
import os
import re
import sys

TILE = 20.0


def read_tech(path):
    """Layer order, kind and DC current limit (mA per um of width, or per cut) of the technology LEF."""
    layers = []
    limits = {}
    kinds = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            kinds[name] = words[1].rstrip(";")
            if kinds[name] in ("ROUTING", "CUT"):
                layers.append(name)
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[name] = float(words[2].rstrip(";"))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers, kinds, limits


def read_supply_wiring(path, nets):
    """Wire rectangles by net and layer, and vias by net as (lower layer, upper layer, box, cuts)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        head = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if not head or not layers:
            continue
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
        size = re.match(r"via\d+_\d+_(\d+)_(\d+)_", head.group(1))
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        width, height = (int(size.group(1)) / units, int(size.group(2)) / units) if size else (0.0, 0.0)
        vias[head.group(1)] = (layers.group(1), layers.group(3), cuts, width, height)

    wires = {net: collections.defaultdict(list) for net in nets}
    placed = {net: [] for net in nets}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)[ \t]*)+)(\w*)", block):
            layer, width, shape, points, via = match.groups()
            if shape == "DRCFILL":
                continue
            width = int(width) / units
            coords = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points):
                last = coords[-1] if coords else (0, 0)
                coords.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if via:
                lower, upper, cuts, via_width, via_height = vias.get(via, (layer, None, 1, 0.0, 0.0))
                x, y = coords[0]
                placed[net].append((lower, upper, (x - via_width / 2, y - via_height / 2, x + via_width / 2,
                                                   y + via_height / 2), cuts, via))
                continue
            # special wires extend half their width beyond each end point
            for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                half = width / 2
                wires[net][layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return wires, placed


def read_pad_pins(paths):
    """Supply and bond pins of the pad and bond pad cells: {master: (width, height, {pin: [(layer, box)]})}."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, pin = words[1], None
                masters[master] = [0.0, 0.0, {}, None]
            elif master and words[:1] == ["CLASS"] and masters[master][3] is None:
                masters[master][3] = words[1].rstrip(";")
            elif master and words[:1] == ["SIZE"]:
                masters[master][0:2] = [float(words[1]), float(words[3])]
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif master and pin and words[:1] == ["RECT"]:
                masters[master][2].setdefault(pin, []).append((layer, tuple(float(value) for value in words[1:5])))
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    return {name: tuple(entry[:3]) for name, entry in masters.items() if entry[3] in ("PAD", "COVER")}


def placed_box(box, orient, width, height, x, y):
    """A cell's rectangle moved to its placement; x, y is the placed cell's lower left corner."""
    x0, y0, x1, y1 = box
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v), "FN": lambda u, v: (width - u, v),
            "FS": lambda u, v: (u, height - v), "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u)}[orient]
    (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


def add_pad_pins(path, nets, wires, masters):
    """Put the pad cells' supply pins and the bond pads of each net among its wires."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master in masters:
            components[name] = (master, int(x) / units, int(y) / units, orient)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    count = 0
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        header = block.split("+ USE")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            chosen = components if instance == "*" else {instance: components[instance]} if instance in components else {}
            for name, (master, x, y, orient) in chosen.items():
                width, height, pins = masters[master]
                for layer, box in pins.get(pin, []):
                    wires[net][layer].append(placed_box(box, orient, width, height, x, y))
                    count += 1
    return count


def tiles_of(box):
    for tx in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
        for ty in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
            yield tx, ty


def index(boxes):
    table = collections.defaultdict(list)
    for number, box in enumerate(boxes):
        for tile in tiles_of(box):
            table[tile].append(number)
    return table


def inside(x, y, box, slack=0.002):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def covering_width(x0, y0, x1, y1, boxes, table):
    """The least width of the shapes that together cover a straight segment; 0 where they leave a gap."""
    along_x = y0 == y1
    start, end = sorted((x0, x1) if along_x else (y0, y1))
    level = y0 if along_x else x0
    spans = []
    seen = set()
    for tile in tiles_of((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))):
        for number in table.get(tile, ()):
            if number in seen:
                continue
            seen.add(number)
            left, low, right, high = boxes[number]
            if along_x and low - 0.002 <= level <= high + 0.002 and left <= end and right >= start:
                spans.append((left, right, high - low))
            elif not along_x and left - 0.002 <= level <= right + 0.002 and low <= end and high >= start:
                spans.append((low, high, right - left))

    # the widest shape at each point, and the narrowest of those along the segment
    points = sorted({start, end} | {edge for span in spans for edge in span[:2] if start < edge < end})
    width = None
    for first, second in zip(points, points[1:]):
        middle = (first + second) / 2
        here = max((span[2] for span in spans if span[0] - 0.002 <= middle <= span[1] + 0.002), default=0.0)
        width = here if width is None else min(width, here)
    return width or 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with sign-off's NET.current.csv files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="power above the run's")
    parser.add_argument("--share", type=float, default=0.70, help="allowed share of the DC limit")
    parser.add_argument("--worst", type=int, default=8, help="items listed for each net")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
    if not files:
        print(f"check_em: FAIL (no current files in {args.ir})")
        return 1
    nets = [os.path.basename(path).split(".")[0] for path in files]
    layers, kinds, limits = read_tech(args.tech_lef)
    cut_between = {}
    for number, layer in enumerate(layers):
        if kinds[layer] == "CUT" and 0 < number < len(layers) - 1:
            cut_between[(layers[number - 1], layers[number + 1])] = layer
    print(f"check_em: reading {args.def_path}")
    wires, placed = read_supply_wiring(args.def_path, nets)
    platform = os.path.dirname(args.tech_lef)
    masters = read_pad_pins([os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, "bondpad_70x70.lef")])
    print(f"{add_pad_pins(args.def_path, set(nets), wires, masters)} pad and bond pad pin shapes taken as wires")
    print(f"currents x {args.scale:g} against {100 * args.share:.0f}% of the DC limits of {os.path.basename(args.tech_lef)}")

    failures = 0
    for net, path in zip(nets, files):
        boxes = {layer: shapes for layer, shapes in wires[net].items()}
        tables = {layer: index(shapes) for layer, shapes in boxes.items()}
        via_boxes = [entry[2] for entry in placed[net]]
        via_table = index(via_boxes)
        items = []
        via_current = collections.defaultdict(float)
        unmatched = collections.Counter()
        unmatched_peak = collections.defaultdict(float)
        segments = 0
        with open(path) as stream:
            for row in csv.reader(stream):
                if not row or row[0].startswith("Node0"):
                    continue
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amps = abs(float(row[6]))
                segments += 1
                if layer0 != layer1:
                    pair = tuple(sorted((layer0, layer1), key=layers.index))
                    hits = [n for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))
                            for n in via_table.get((int(x // TILE), int(y // TILE)), ())
                            if placed[net][n][0] == pair[0] and placed[net][n][1] == pair[1] and inside(x, y, via_boxes[n])]
                    if hits:
                        via_current[hits[0]] += amps
                    else:
                        unmatched[cut_between.get(pair, "-".join(pair))] += 1
                        key = cut_between.get(pair, "-".join(pair))
                        unmatched_peak[key] = max(unmatched_peak[key], amps)
                    continue
                if x0 == x1 and y0 == y1:
                    continue
                if x0 != x1 and y0 != y1:
                    unmatched["pin connections"] += 1
                    unmatched_peak["pin connections"] = max(unmatched_peak["pin connections"], amps)
                    continue
                width = covering_width(x0, y0, x1, y1, boxes.get(layer0, []), tables.get(layer0, {}))
                if width <= 0:
                    unmatched[layer0] += 1
                    unmatched_peak[layer0] = max(unmatched_peak[layer0], amps)
                    continue
                limit = args.share * limits[layer0] * width
                use = 1000 * amps * args.scale / limit
                items.append((use, f"{layer0} {width:g} um wide, ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}): "
                                   f"{1000 * amps * args.scale:.3g} mA, limit {limit:.3g} mA"))
        for number, amps in via_current.items():
            lower, upper, area, cuts, name = placed[net][number]
            cut = cut_between[(lower, upper)]
            limit = args.share * limits[cut] * cuts
            use = 1000 * amps * args.scale / limit
            items.append((use, f"{cut} {name} ({cuts} cuts) at ({(area[0] + area[2]) / 2:g}, {(area[1] + area[3]) / 2:g}): "
                               f"{1000 * amps * args.scale:.3g} mA, limit {limit:.3g} mA"))

        # worst items of each kind
        print(f"{net}: {segments} segments, {len(items)} straps, rails and vias of the grid judged")
        by_layer = collections.defaultdict(list)
        for use, text in items:
            by_layer[text.split()[0]].append((use, text))
        for layer in sorted(by_layer, key=layers.index):
            use, text = max(by_layer[layer])
            print(f"  {layer:10s} worst {100 * use:5.1f}% of the allowed: {text}")
        over = sorted((entry for entry in items if entry[0] > 1.0), reverse=True)
        for use, text in over[:args.worst]:
            print(f"  over {100 * use:.0f}%: {text}")
        for layer, count in sorted(unmatched.items()):
            what = "from the grid into cell and macro pins" if layer == "pin connections" else \
                f"{layer} segments on no supply wire or pad pin (macro pins, vias inside pads)"
            print(f"  not judged: {count} {what}, largest {1000 * unmatched_peak[layer] * args.scale:.3g} mA")
        ok = bool(items) and not over
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {net}: {len(over)} of {len(items)} items over {100 * args.share:.0f}% of the DC limit "
              f"at {args.scale:g} times the run's power")

    print("check_em: " + ("PASS" if not failures else f"FAIL ({failures} nets)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
