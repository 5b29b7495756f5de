#!/usr/bin/env python3
"""Timing-check windows that both edges of a pin can share"""
import argparse
import re
from collections import defaultdict

CHECK = re.compile(r"^(\s*)\((SETUP|HOLD|RECOVERY|REMOVAL)\s+\((posedge|negedge) ([^()\s]+)\)\s+"
                   r"\((posedge|negedge) ([^()\s]+)\)\s+\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)\)\s*$")
LIMIT = {"SETUP": "setup", "RECOVERY": "setup", "HOLD": "hold", "REMOVAL": "hold"}
COLUMNS = ("min", "typ", "max")
# one step of the models' 1 ps precision, in ns; the common window must be wider than one step
STEP = 0.001


def window(edges, column):
    """Offsets of the delayed pin against the delayed reference that both edges allow."""
    lowest = max(-limits["hold"][column] for limits in edges.values())
    highest = min(limits["setup"][column] for limits in edges.values())
    return lowest, highest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--delays", choices=COLUMNS, required=True,
                        help="value of each triple that the simulator takes")
    parser.add_argument("--out", required=True, help="SDF with the widened checks")
    parser.add_argument("--report", required=True, help="list of the widened checks")
    arguments = parser.parse_args()

    with open(arguments.sdf) as source:
        lines = source.readlines()

    # collect the limits by instance, pin and reference edge, and by the pin's edge
    instance = None
    cell = None
    pins = defaultdict(lambda: defaultdict(dict))
    places = {}
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cell = stripped.split('"')[1]
            continue
        if stripped.startswith("(INSTANCE"):
            instance = stripped[len("(INSTANCE"):-1].strip()
            continue
        match = CHECK.match(line)
        if not match:
            continue
        kind, edge, pin, reference_edge, reference = match.group(2, 3, 4, 5, 6)
        key = (cell, instance, pin, f"{reference_edge} {reference}")
        if (key, edge, LIMIT[kind]) in places:
            raise SystemExit(f"sdf_windows: {instance} {pin}: two {kind} checks of one edge")
        pins[key][edge][LIMIT[kind]] = [float(value) if value else None for value in match.group(7, 8, 9)]
        places[(key, edge, LIMIT[kind])] = number
    print(f"sdf_windows: {len(pins)} pins with setup and hold or recovery and removal checks in {arguments.sdf}")

    # widen the windows of a pin whose edges share no offset, each just enough to take the middle of the gap
    # The simulator gives an SRAM pin one delayed net for both edges, so it cannot time such a pin as the
    # library says, and it rejects windows that only touch. A widened window holds the edge's own window, so
    # each check stays at least as strict as the library's. The standard cells are treated the same way.
    column = COLUMNS.index(arguments.delays)
    widened = []
    largest = 0.0
    for key, edges in pins.items():
        if any(set(limits) != {"setup", "hold"} or None in (limits["setup"][column], limits["hold"][column])
               for limits in edges.values()):
            raise SystemExit(f"sdf_windows: {key[1]} {key[2]}: an edge without both limits at {arguments.delays}")
        lowest, highest = window(edges, column)
        if highest - lowest >= 2 * STEP:
            continue
        offsets = [None, None, None]
        for index in range(3):
            if all(values[index] is not None for limits in edges.values() for values in limits.values()):
                low, high = window(edges, index)
                if high - low < 2 * STEP:
                    offsets[index] = round((low + high) / 2.0, 4)
        for edge, limits in edges.items():
            new = {"setup": [value if offset is None else max(value, round(offset + STEP, 4))
                             for value, offset in zip(limits["setup"], offsets)],
                   "hold": [value if offset is None else max(value, round(STEP - offset, 4))
                            for value, offset in zip(limits["hold"], offsets)]}
            for limit, values in new.items():
                largest = max(largest, values[column] - limits[limit][column])
                number = places[(key, edge, limit)]
                match = CHECK.match(lines[number])
                triple = ":".join("" if value is None else f"{value:.4f}" for value in values)
                lines[number] = (f"{match.group(1)}({match.group(2)} ({match.group(3)} {match.group(4)}) "
                                 f"({match.group(5)} {match.group(6)}) ({triple}))\n")
        widened.append((key[0], key[1].replace("\\", ""), key[2].replace("\\", ""), key[3], lowest, highest,
                        offsets[column]))

    # write the file and the list
    with open(arguments.out, "w") as output:
        output.writelines(lines)
    with open(arguments.report, "w") as report:
        report.write("cell instance pin reference lowest_offset highest_offset offset\n")
        for cell, name, pin, reference, lowest, highest, offset in sorted(widened):
            report.write(f"{cell} {name} {pin} {reference.replace(' ', ':')} "
                         f"{lowest:.4f} {highest:.4f} {offset:.4f}\n")
    instances = len({entry[1] for entry in widened})
    print(f"sdf_windows: {len(widened)} pins on {instances} instances had no offset for both edges, "
          f"widened by at most {largest:.4f} ns into {arguments.out}")
    kinds = defaultdict(int)
    for cell, name, pin, *_ in widened:
        kinds[(cell, re.sub(r"\[\d+\]", "[]", pin))] += 1
    for (cell, pin), count in sorted(kinds.items()):
        print(f"sdf_windows:   {cell} {pin}: {count}")


if __name__ == "__main__":
    main()
