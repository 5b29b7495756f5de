#!/usr/bin/env python3
"""Simulation copy of a layout netlist"""
import argparse
import re

PHYSICAL = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|bondpad_\w+|sg13g2_Filler\d+"
                      r"|sg13g2_Corner)\s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # drop cells without function, which the simulation models lack or need not evaluate
    dropped = 0
    skipping = False
    with open(arguments.netlist) as source, open(arguments.output, "w") as output:
        for line in source:
            if not skipping and PHYSICAL.match(line):
                skipping = True
                dropped += 1
            if skipping:
                if ";" in line:
                    skipping = False
                continue
            output.write(line)
    print(f"prepare_netlist: {dropped} physical cells left out")


if __name__ == "__main__":
    main()
