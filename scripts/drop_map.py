#!/usr/bin/env python3
"""Static drop map of one supply rail"""
import argparse
import csv
import glob
import json
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# blue for no drop through red for the largest
RAMP = [(0.0, 0x2040c0), (0.25, 0x20b0e0), (0.5, 0x40c040), (0.75, 0xf0d020), (1.0, 0xd02020)]
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


class InputError(Exception):
    pass


def read_voltages(path):
    """x, y and voltage of every node of the rail."""
    if not os.path.isfile(path):
        raise InputError(f"no {os.path.basename(path)} in {os.path.dirname(path)}")
    points = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if any(column not in header for column in COLUMNS):
            raise InputError(f"{path}, line 1: not a voltage file (columns {', '.join(header[:4])})")
        place = [header.index(column) for column in COLUMNS[1:]]
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                points.append(tuple(float(row[index]) for index in place))
            except (IndexError, ValueError):
                raise InputError(f"{path}, line {number}: cannot read {','.join(row)[:60]!r}") from None
    if not points:
        raise InputError(f"{path}: no node voltages")
    return numpy.array(points)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters):
    """Die box and the placed components of the given masters, as boxes in um."""
    if not os.path.isfile(path):
        raise InputError(f"no layout {path}")
    units = die = None
    boxes = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"] and len(words) > 2 and words[2] in masters:
                place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if not place:
                    raise InputError(f"{path}: no placement on the line of {words[1]}")
                boxes.append((words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    placed = []
    for master, x, y, orient in boxes:
        width, height = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        placed.append((master, db.DBox(x / units, y / units, x / units + width, y / units + height)))
    return db.DBox(*(value / units for value in die)), placed


def run_power(folder):
    """Workload name and power of the sign-off run that wrote the ir folder."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"no report.json beside the ir folder in {folder}")
    report = json.load(open(path))
    power = report.get("figures", {}).get("power_mw")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    run = re.search(r" on the run (\S+),", total)
    if power is None or not run:
        raise InputError(f"{path}: no power_mw figure or no run named in the power check's total")
    return run.group(1), power


def nice_step(span):
    """A round tick step that gives four to eight ticks over the span."""
    raw = span / 5
    power = 10 ** math.floor(math.log10(raw))
    return next(step * power for step in (1, 2, 2.5, 5, 10) if step * power >= raw)


def draw(args, die, srams, pads, drops, worst, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "sram", "pad", "marker", "text"), 1)}
    shapes = {name: top.shapes(index) for name, index in layers.items()}

    # outlines, the rail's supply pads and the worst node
    shapes["die"].insert(db.DBox(die))
    for _, box in srams:
        shapes["sram"].insert(box)
    for _, box in pads:
        shapes["pad"].insert(box)
    size = die.width() / 60
    x, y = worst[0], worst[1]
    shapes["marker"].insert(db.DPolygon(db.DBox(x - size, y - size, x + size, y + size)).round_corners(0, size, 32))
    shapes["marker"].insert(db.DBox(x - 2 * size, y - size / 8, x + 2 * size, y + size / 8))
    shapes["marker"].insert(db.DBox(x - size / 8, y - 2 * size, x + size / 8, y + 2 * size))

    # drop grid as a false-colour image, empty bins left out
    low, high = 0.0, args.scale_max or worst[2]
    step = nice_step(high - low)
    high = math.ceil(high / step - 1e-9) * step
    columns, rows = drops.shape[1], drops.shape[0]
    image = lay.Image(columns, rows, numpy.nan_to_num(drops, nan=0.0).flatten().tolist())
    image.trans = db.DCplxTrans(args.bin, 0, False, db.DVector(die.left, die.bottom))
    for row, column in zip(*numpy.nonzero(numpy.isnan(drops))):
        image.set_mask(int(column), int(row), False)
    mapping = image.data_mapping
    mapping.clear_colormap()
    for share, colour in RAMP:
        mapping.add_colormap_entry(share, colour)
    image.data_mapping = mapping
    image.min_value, image.max_value = low, high

    # colour scale with its ticks in mV
    left = die.right + die.width() * 0.06
    bar_width = die.width() * 0.04
    levels = 200
    pitch = die.height() / levels
    across = max(1, round(bar_width / pitch))
    bar_width = across * pitch
    bar = lay.Image(across, levels, [low + (high - low) * (level + 0.5) / levels
                                     for level in range(levels) for _ in range(across)])
    bar.trans = db.DCplxTrans(pitch, 0, False, db.DVector(left, die.bottom))
    bar.data_mapping = mapping
    bar.min_value, bar.max_value = low, high
    shapes["die"].insert(db.DBox(left, die.bottom, left + bar_width, die.top))
    tick = low
    while tick <= high + step / 1000:
        level = die.bottom + die.height() * (tick - low) / (high - low)
        shapes["die"].insert(db.DBox(left + bar_width, level - 1, left + bar_width * 1.3, level + 1))
        shapes["text"].insert(db.DText(f"{tick:g}", db.DTrans(db.DVector(left + bar_width * 1.45, level))))
        tick += step
    shapes["text"].insert(db.DText("mV", db.DTrans(db.DVector(left, die.top + die.height() * 0.02))))
    shapes["text"].insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + die.height() * 0.05))))
    shapes["text"].insert(db.DText(f"worst {worst[2]:.2f} mV at ({x:.0f}, {y:.0f})",
                                   db.DTrans(db.DVector(die.left, die.top + die.height() * 0.02))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                       ("text-color", "#000000"), ("apply-text-trans", "false"), ("bitmap-oversampling", "1")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    style = {"die": (0x000000, 1, 2), "sram": (0x404040, 1, 2), "pad": (0x000000, 0, 1),
             "marker": (0x000000, 1, 3), "text": (0x000000, 0, 1)}
    for name, (colour, dither, width) in style.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = node.fill_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.insert_image(image)
    view.insert_image(bar)

    # shrink the picture until it fits its size limit
    margin = die.width() * 0.03
    target = db.DBox(die.left - margin, die.bottom - margin, left + bar_width * 3.2, die.top + die.height() * 0.09)
    for width in (720, 640, 560, 480):
        height = round(width * target.height() / target.width())
        view.save_image_with_options(args.out + ".tmp", width, height, 0, 1, 0, target, False)
        if os.path.getsize(args.out + ".tmp") < args.max_bytes:
            os.replace(args.out + ".tmp", args.out)
            return width, height
    os.remove(args.out + ".tmp")
    raise InputError(f"the picture stays over {args.max_bytes} bytes even at {width} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the corner that the drop was solved at")
    parser.add_argument("--scale", type=float, default=1.25, help="power above the run's")
    parser.add_argument("--bin", type=float, default=20.0, help="um square over which the worst node is kept")
    parser.add_argument("--scale-max", type=float, default=0.0, help="mV at the top of the colour scale")
    parser.add_argument("--max-bytes", type=int, default=150000)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "RM_IHPSG13_*.lef"))) + [os.path.join(platform, "sg13g2_io.lef")]
    pad_master = "sg13g2_IOPad" + args.net.capitalize()
    try:
        path = os.path.join(args.ir, f"{args.net}.voltage.csv")
        print(f"drop_map: reading {path}")
        nodes = read_voltages(path)
        run, power = run_power(os.path.dirname(os.path.normpath(args.ir)))
        sizes = read_lef_sizes(lefs)
        masters = {name: size for name, size in sizes.items() if name.startswith("RM_IHPSG13_") or name == pad_master}
        print(f"drop_map: reading {args.def_path}")
        die, placed = read_def(args.def_path, masters)
    except (InputError, OSError, ValueError) as error:
        print(f"drop_map: FAIL ({error})")
        return 1
    srams = [entry for entry in placed if entry[0] != pad_master]
    pads = [entry for entry in placed if entry[0] == pad_master]

    # drop of each node in mV at the scaled power; a rail near 0 V is a ground
    volts = nodes[:, 2]
    ground = volts.mean() < args.supply / 2
    drop = 1000 * args.scale * (volts if ground else args.supply - volts)
    index = int(numpy.argmax(drop))
    worst = (nodes[index, 0], nodes[index, 1], drop[index])
    if not worst[2] > 0:
        print(f"drop_map: FAIL ({args.net} shows no drop, so its voltages are not a solved grid)")
        return 1
    columns = math.ceil(die.width() / args.bin)
    rows = math.ceil(die.height() / args.bin)
    column = numpy.clip(((nodes[:, 0] - die.left) // args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((nodes[:, 1] - die.bottom) // args.bin).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), drop)
    grid[numpy.isinf(grid)] = numpy.nan
    print(f"{args.net}: {len(drop)} nodes in {numpy.count_nonzero(~numpy.isnan(grid))} bins of {args.bin:g} um, "
          f"worst {worst[2]:.2f} mV at ({worst[0]:g}, {worst[1]:g}) at {args.scale:g} times the run's power")
    print(f"{len(srams)} SRAMs and {len(pads)} {pad_master} pads from the layout")

    title = f"{args.net} static drop at {args.scale:g} times the power of {run} ({power:.2f} mW)"
    try:
        width, height = draw(args, die, srams, pads, grid, worst, title)
    except InputError as error:
        print(f"drop_map: FAIL ({error})")
        return 1
    print(f"drop_map: wrote {args.out}, {width} x {height} pixels, {os.path.getsize(args.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
