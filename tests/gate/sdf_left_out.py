#!/usr/bin/env python3
"""Delays of an SDF that end at cells left out of the simulation"""
import argparse
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(")
KIND = re.compile(r"[A-Za-z]+(?:_[A-Za-z]+)?")


def sdf_instance(pin):
    return pin.rsplit(".", 1)[0].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="simulation netlist")
    parser.add_argument("sdf")
    parser.add_argument("--out", required=True, help="file for the count of wire delays to left-out cells")
    arguments = parser.parse_args()

    # read the instance names of the simulation netlist
    instances = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    print(f"sdf_left_out: {len(instances)} instances in {arguments.netlist}")

    # every cell entry must have its instance; a wire may end at a left-out antenna diode or bond pad
    cells = 0
    missing = []
    wires = 0
    left_out = Counter()
    with open(arguments.sdf) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE ") and stripped != "(INSTANCE)":
                cells += 1
                name = stripped[len("(INSTANCE "):-1].replace("\\", "")
                if name not in instances:
                    missing.append(name)
            elif stripped.startswith("(INTERCONNECT "):
                wires += 1
                ends = [sdf_instance(pin) for pin in stripped.split()[1:3] if "." in pin]
                absent = [end for end in ends if end not in instances]
                if absent:
                    left_out[KIND.match(absent[0]).group(0)] += 1

    count = sum(left_out.values())
    print(f"sdf_left_out: {cells} cells, {len(missing)} of them not in the netlist")
    print(f"sdf_left_out: {wires} wire delays, {count} of them end at cells left out of the simulation")
    for kind, number in left_out.most_common():
        print(f"sdf_left_out:   {kind}: {number}")
    if missing:
        for name in missing[:10]:
            print(f"sdf_left_out: ERROR no instance {name}")
        raise SystemExit(1)
    with open(arguments.out, "w") as output:
        output.write(f"{count}\n")


if __name__ == "__main__":
    main()
