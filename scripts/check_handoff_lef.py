#!/usr/bin/env python3
"""Abstract of the chip against its final layout"""
import argparse
import os
import re
import sys

GRID = 0.001


def progress(text):
    print(f"check_handoff_lef: {text}", flush=True)


def fail_to_run(text):
    progress(f"FAIL {text}")
    sys.exit(1)


def routing_layers(path):
    layers, name = [], None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
            name = None
    return layers


def read_bond_pad(path, layers):
    """Size of the bond pad cell, its highest pin layer and every layer that it draws on."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    pin = re.search(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", text, re.M | re.S)
    if not size or not pin:
        fail_to_run(f"{path}: no SIZE or PIN in the bond pad cell")
    found = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", pin.group(1)) if layer in layers]
    if not found:
        fail_to_run(f"{path}: the bond pad's pin has no routing layer")
    drawn = {layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", text) if layer in layers}
    return (float(size.group(1)), float(size.group(2))), max(found, key=layers.index), drawn


def read_def(path, bond_master):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    if not units or not die or sections["COMPONENTS"] is None or sections["PINS"] is None:
        fail_to_run(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    # bond pads by instance
    bond_pads = {}
    for match in re.finditer(rf"-\s+(\S+)\s+{re.escape(bond_master)}\s+\+\s+(?:FIXED|PLACED|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", sections["COMPONENTS"]):
        name, x, y, orient = match.groups()
        bond_pads[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, orient)

    # ports with their nets, directions and uses
    pins = {}
    for entry in sections["PINS"].split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            if entry.strip():
                fail_to_run(f"{path}: cannot read the pin entry '{entry.strip()[:60]}'")
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins[head.group(1).replace("\\", "")] = {
            "net": head.group(2).replace("\\", ""),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
        }

    # bond pads on each net
    pads_of_net = {}
    for section in ("SPECIALNETS", "NETS"):
        for entry in (sections[section] or "").split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                instance = instance.replace("\\", "")
                if instance in bond_pads:
                    pads_of_net.setdefault(net, []).append(instance)

    # extent of the wiring and pins on each layer
    extents = {}
    for section in ("SPECIALNETS", "NETS"):
        for line in (sections[section] or "").splitlines():
            statement = re.match(r"\s*(?:\+\s+)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line)
            if not statement:
                continue
            x = y = None
            for text_x, text_y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", re.sub(r"RECT\s*\([^)]*\)", "", line)):
                x = x if text_x == "*" else int(text_x) / scale
                y = y if text_y == "*" else int(text_y) / scale
                if x is None or y is None:
                    fail_to_run(f"{path}: cannot read the wire '{line.strip()}'")
                grow(extents, statement.group(1), (x, y, x, y))
    for entry in sections["PINS"].split(";"):
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if not place:
                fail_to_run(f"{path}: pin shape without a placement in '{entry.strip()[:60]}'")
            box = placed([int(value) / scale for value in corners], int(place.group(1)) / scale,
                         int(place.group(2)) / scale, place.group(3))
            grow(extents, layer, box)
    return die, bond_pads, pins, pads_of_net, extents


def grow(extents, layer, box):
    old = extents.get(layer, box)
    extents[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))


def placed(box, x, y, orient):
    """A pin shape moved to its placement point and turned to its orientation."""
    turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
             "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}
    if orient not in turns:
        fail_to_run(f"unknown orientation {orient}")
    a, b = turns[orient](box[0], box[1]), turns[orient](box[2], box[3])
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))


def read_abstract(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail_to_run(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        fail_to_run(f"{path}: no SIZE in MACRO {design}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = shapes(obstruction.group(1)) if obstruction else []
    corner = tuple(map(float, origin.groups())) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))), corner, pins, blocked


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            if len(numbers) != 4:
                fail_to_run(f"cannot read the shape '{line.strip()}'")
            found.append((layer, tuple(numbers)))
    return found


def pad_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def same_box(a, b):
    return all(abs(p - q) <= GRID for p, q in zip(a, b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", default="srx_chip")
    parser.add_argument("--bond-pad", default="bondpad_70x70")
    parser.add_argument("--lef-dir")
    parser.add_argument("--seal-ring", action="store_true", help="the GDS adds a seal ring on every metal at the die edge")
    args = parser.parse_args()

    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    for path in (args.lef, args.def_path):
        if not os.path.isfile(path):
            fail_to_run(f"{path} not found")
    layers = routing_layers(os.path.join(lef_dir, "sg13g2_tech.lef"))
    if not layers:
        fail_to_run("the technology LEF has no routing layer")
    pad_size, bond_layer, pad_layers = read_bond_pad(os.path.join(lef_dir, f"{args.bond_pad}.lef"), layers)
    progress(f"reading {args.def_path}")
    die, bond_pads, def_pins, pads_of_net, extents = read_def(args.def_path, args.bond_pad)
    progress(f"reading {args.lef}")
    size, origin, lef_pins, blocked = read_abstract(args.lef, args.design)
    progress(f"{len(def_pins)} ports and {len(bond_pads)} bond pads in the layout, {len(lef_pins)} pins in the abstract")
    failures = 0

    def check(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        failures += not ok

    # die size
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(size[0] - die_width) <= GRID and abs(size[1] - die_height) <= GRID,
          f"abstract size {size[0]:.3f} x {size[1]:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

    # every port with its direction and use
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check(not missing, f"every port of the layout in the abstract ({len(missing)} missing{': ' if missing else ''}{' '.join(missing[:8])})")
    check(not extra, f"no pin that the layout lacks ({len(extra)} extra{': ' if extra else ''}{' '.join(extra[:8])})")
    wrong = [f"{name} {lef_pins[name]['direction']} {lef_pins[name]['use']} for {pin['direction']} {pin['use']}"
             for name, pin in sorted(def_pins.items()) if name in lef_pins
             and (lef_pins[name]["direction"], lef_pins[name]["use"]) != (pin["direction"], pin["use"])]
    check(not wrong, f"every pin's direction and use as in the layout ({len(wrong)} differ{': ' if wrong else ''}{'; '.join(wrong[:4])})")

    # pins on the bond pads of their nets
    offset = [die[0] + origin[0], die[1] + origin[1]]
    moved, unbonded, shape_count = [], [], 0
    for name, pin in sorted(def_pins.items()):
        pads = pads_of_net.get(pin["net"], [])
        if not pads:
            unbonded.append(name)
            continue
        if name not in lef_pins:
            continue
        expected = [pad_box(bond_pads[pad], pad_size) for pad in pads]
        found = [(layer, tuple(value + offset[index % 2] for index, value in enumerate(box)))
                 for layer, box in lef_pins[name]["shapes"]]
        shape_count += len(found)
        unmatched = [box for box in expected if not any(layer == bond_layer and same_box(box, other) for layer, other in found)]
        stray = [f"{layer} ({box[0]:.3f} {box[1]:.3f})" for layer, box in found
                 if layer != bond_layer or not any(same_box(box, other) for other in expected)]
        if unmatched or stray:
            where = ", ".join([f"bond pad at ({box[0]:.3f} {box[1]:.3f}) not covered" for box in unmatched] +
                              [f"shape {text} on no bond pad" for text in stray])
            moved.append(f"{name}: {where}")
    check(not unbonded, f"every port's net has a bond pad ({len(unbonded)} without{': ' if unbonded else ''}{' '.join(unbonded[:8])})")
    check(not moved, f"every pin is its net's bond pads on {bond_layer}, {shape_count} shapes "
                     f"({len(moved)} differ{': ' if moved else ''}{'; '.join(moved[:4])})")

    # obstructions over all that the layout draws on each layer
    for place in bond_pads.values():
        for layer in pad_layers:
            grow(extents, layer, pad_box(place, pad_size))
    if args.seal_ring:
        for layer in extents:
            grow(extents, layer, die)
    shifted = [(layer, tuple(value + offset[index % 2] for index, value in enumerate(box))) for layer, box in blocked]
    layers_used = [layer for layer in layers if layer in extents]
    uncovered = [f"{layer} ({extents[layer][0]:.3f} {extents[layer][1]:.3f}) ({extents[layer][2]:.3f} {extents[layer][3]:.3f})"
                 for layer in layers_used if not any(
                     shape_layer == layer and box[0] <= extents[layer][0] + GRID and box[1] <= extents[layer][1] + GRID
                     and box[2] >= extents[layer][2] - GRID and box[3] >= extents[layer][3] - GRID
                     for shape_layer, box in shifted)]
    check(layers_used and not uncovered,
          f"obstruction over the layout's wiring, pins, bond pads{' and seal ring' if args.seal_ring else ''} on each layer it uses "
          f"({' '.join(layers_used)}; "
          f"{len(uncovered)} not covered{': ' if uncovered else ''}{'; '.join(uncovered)})")
    for layer in layers_used:
        drawn = " ".join(f"{value:.3f}" for value in extents[layer])
        covers = "; ".join(" ".join(f"{value:.3f}" for value in box) for shape_layer, box in shifted if shape_layer == layer)
        print(f"  {layer}: drawn within {drawn}, blocked {covers or 'nowhere'}")

    progress("PASS" if not failures else f"FAIL ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
