#!/usr/bin/env python3
"""Copy of an SDF with one cell made slower (fault injection)"""
import argparse
import re

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def sdf_name(instance):
    return re.sub(r"([.\[\]$])", r"\\\1", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="cell whose delays grow, as in the netlist")
    parser.add_argument("--delay", type=float, required=True, help="ns added to every path through the cell")
    arguments = parser.parse_args()

    def slower(match):
        return "(" + ":".join(f"{float(value) + arguments.delay:.4f}" if value else ""
                              for value in match.groups()) + ")"

    # add the delay to each IOPATH value of the one cell
    target = f"(INSTANCE {sdf_name(arguments.instance)})"
    inside = False
    changed = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                inside = stripped == target
            elif inside and "(IOPATH" in line:
                line, count = TRIPLE.subn(slower, line)
                changed += count
            output.write(line)
    if not changed:
        raise SystemExit(f"capture_skew: no delay of {arguments.instance} found in {arguments.sdf}")
    print(f"capture_skew: {changed} delays of {arguments.instance} made {arguments.delay} ns longer")


if __name__ == "__main__":
    main()
