#!/usr/bin/env python3
"""Static IR drop check at a margin over the measured power"""
import argparse
import csv
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with sign-off's NET.voltage.csv files")
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the corner that the drop was solved at")
    parser.add_argument("--scale", type=float, default=1.25, help="power above the run's")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.ir, "*.voltage.csv")))
    if not files:
        print(f"check_ir: FAIL (no voltage files in {args.ir})")
        return 1
    print(f"check_ir: {len(files)} rails in {args.ir}, drop x {args.scale:g} against {args.limit:g}% of {args.supply:g} V")

    # drop is linear in current, so each node's drop scales with the power
    failures = 0
    for path in files:
        net = os.path.basename(path).split(".")[0]
        with open(path) as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("Voltage")]
        if not rows:
            print(f"FAIL {net}: no node voltages in {path}")
            failures += 1
            continue
        volts = [float(row["Voltage"]) for row in rows]
        ground = sum(volts) / len(volts) < args.supply / 2
        drops = [(value if ground else args.supply - value, row) for value, row in zip(volts, rows)]
        worst, row = max(drops, key=lambda entry: entry[0])
        share = 100 * worst / args.supply
        scaled = share * args.scale
        ok = scaled <= args.limit
        failures += not ok
        print(f"{net}: {len(rows)} nodes, worst {1000 * worst:.2f} mV ({share:.3f}%) at {row['Instance']} "
              f"({float(row['X location']):g}, {float(row['Y location']):g})")
        print(f"{'PASS' if ok else 'FAIL'} {net} drop {scaled:.3f}% at {args.scale:g} times the power, at most {args.limit:g}%")

    print("check_ir: " + ("PASS" if not failures else f"FAIL ({failures} rails)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
