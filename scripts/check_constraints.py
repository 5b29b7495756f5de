#!/usr/bin/env python3
"""Constraint checks of a flow run"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check_setup")
    parser.add_argument("logs", nargs="*")
    parser.add_argument("--allow", action="append", default=[], help="a port that check_setup may name")
    args = parser.parse_args()
    failures = 0

    # unconstrained endpoints, unclocked registers, loops: every name must be on the allowed list
    findings = []
    heading = None
    for line in open(args.check_setup):
        if line.startswith("Warning:"):
            heading = line.strip()
        elif line.startswith(" ") and line.strip():
            if line.strip() not in args.allow:
                findings.append(f"{heading} {line.strip()}")
    for finding in findings[:20]:
        print(f"check_constraints: {finding}")
    print(f"check_constraints: check_setup names {len(findings)} items beyond the allowed ports")
    failures += len(findings)

    # a constraint that matches nothing
    for path in args.logs:
        for line in open(path):
            if re.search(r"not found|matches nothing|no objects|\[ERROR|STA-0(3|4)\d\d", line, re.I):
                print(f"check_constraints: {path}: {line.rstrip()}")
                failures += 1
    print(f"check_constraints: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
