#!/usr/bin/env python3
"""Parasitics of one corner from the nominal extraction"""
import argparse
import os
import sys


def scaled(value, scale):
    return f"{float(value) * scale:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="the extracted parasitics at nominal RC")
    parser.add_argument("--capacitance-scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = args.capacitance_scale
    nets = values = 0
    section = None
    with open(args.spef) as source, open(args.out + ".tmp", "w") as out:
        for number, line in enumerate(source, 1):
            words = line.split()

            # scale each net's total and every ground and coupling capacitance
            if words[:1] == ["*D_NET"]:
                if len(words) != 3:
                    sys.exit(f"handoff_spef: {args.spef}:{number}: cannot read '{line.strip()}'")
                nets += 1
                section = None
                if scale != 1:
                    line = f"*D_NET {words[1]} {scaled(words[2], scale)}\n"
            elif words[:1] == ["*C_UNIT"] and words[1:] != ["1", "PF"]:
                sys.exit(f"handoff_spef: {args.spef}:{number}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
            elif words[:1] and words[0].startswith("*") and not words[0][1:2].isdigit():
                section = words[0]
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"handoff_spef: {args.spef}:{number}: cannot read '{line.strip()}'")
                values += 1
                if scale != 1:
                    line = " ".join(words[:-1] + [scaled(words[-1], scale)]) + "\n"
            out.write(line)

    if not nets or not values:
        sys.exit(f"handoff_spef: {args.spef}: no net with capacitance")
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_spef: {nets} nets, {values} capacitances times {scale:g} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
