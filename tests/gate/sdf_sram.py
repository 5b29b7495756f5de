#!/usr/bin/env python3
"""SRAM read paths from the self-test clock"""
import argparse
import re
from collections import defaultdict

SRAM = "RM_IHPSG13_"
IOPATH = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)\)\s*$")
WIRE = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--out", required=True, help="SDF with the read paths copied")
    arguments = parser.parse_args()

    with open(arguments.sdf) as source:
        lines = source.readlines()

    # find each SRAM's read paths
    instance = None
    cell = None
    reads = defaultdict(list)
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cell = stripped.split('"')[1]
            continue
        if stripped.startswith("(INSTANCE"):
            instance = stripped[len("(INSTANCE"):-1].strip()
            continue
        if not cell or not cell.startswith(SRAM):
            continue
        if "(IOPATH A_BIST_CLK " in line:
            raise SystemExit(f"sdf_sram: {instance} already has a path from A_BIST_CLK")
        if IOPATH.match(line):
            reads[instance].append(number)
    if not reads:
        raise SystemExit(f"sdf_sram: no SRAM read path in {arguments.sdf}")
    print(f"sdf_sram: {len(reads)} SRAMs in {arguments.sdf}")

    # find the wires into each SRAM's two clocks
    wires = {}
    for line in lines:
        match = WIRE.match(line)
        if match and match.group(3).rsplit(".", 1)[0] in reads:
            sram, pin = match.group(3).rsplit(".", 1)
            if pin in ("A_CLK", "A_BIST_CLK"):
                wires[(sram, pin)] = match.group(2)

    # Copy the read paths onto A_BIST_CLK. The model times A_DOUT from the clock pin that switched last, or
    # by the shorter path when both switch together, so its own 1 ns from A_BIST_CLK would replace the
    # Liberty's read delay, which runs from A_CLK only. Both pins take the same clock, on one leaf or two.
    inserted = defaultdict(list)
    for sram, numbers in sorted(reads.items()):
        clock = wires.get((sram, "A_CLK"))
        bist_clock = wires.get((sram, "A_BIST_CLK"))
        if clock is None or bist_clock is None:
            raise SystemExit(f"sdf_sram: {sram}: no wire into A_CLK or A_BIST_CLK")
        if clock != bist_clock:
            print(f"sdf_sram: {sram.replace(chr(92), '')}: A_CLK from {clock}, A_BIST_CLK from {bist_clock}")
        for number in numbers:
            match = IOPATH.match(lines[number])
            inserted[numbers[-1]].append(f"{match.group(1)}(IOPATH A_BIST_CLK {match.group(2)} {match.group(3)})\n")

    # write the file
    with open(arguments.out, "w") as output:
        for number, line in enumerate(lines):
            output.write(line)
            output.writelines(inserted.get(number, []))
    paths = sum(len(copies) for copies in inserted.values())
    print(f"sdf_sram: {paths} read paths copied onto A_BIST_CLK into {arguments.out}")


if __name__ == "__main__":
    main()
