#!/usr/bin/env python3
"""Setup endpoints by unit"""
import collections
import re
import sys

ROW = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
PAD = re.compile(r"^(IO_BOND_)?u_pad_")


def unit_of(endpoint, depth=2):
    name = endpoint.split("/")[0]
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else f"port {name}" if "/" not in endpoint else "(top)"


def top_unit(endpoint, depth=2):
    """Like unit_of, but ports and pad cells form one unit, and registers of a level stay in that level."""
    name = endpoint.split("/")[0]
    if "/" not in endpoint or PAD.match(name):
        return "pads/ports"
    parts = name.split(".")
    if 1 < len(parts) <= depth:
        return ".".join(parts[:-1])
    return unit_of(endpoint, depth)


def main():
    worst = {}
    failing = collections.Counter()
    total = collections.Counter()
    for line in open(sys.argv[1]):
        match = ROW.match(line.strip())
        if not match:
            continue
        endpoint, required, arrival, slack = match.group(1), *map(float, match.groups()[1:])
        unit = unit_of(endpoint)
        if slack < 0:
            failing[unit] += 1
            total[unit] += slack
        if unit not in worst or slack < worst[unit][0]:
            worst[unit] = (slack, endpoint)
    print(f"{'unit':36s} {'worst ns':>9s} {'failing':>8s} {'TNS ns':>9s}  worst endpoint")
    for unit, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:36s} {slack:9.3f} {failing[unit]:8d} {total[unit]:9.2f}  {endpoint}")


if __name__ == "__main__":
    main()
