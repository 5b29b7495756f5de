#!/usr/bin/env python3
"""Layout copy without decap cells"""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for srx_chip.def and srx_chip.v")
    args = parser.parse_args()

    # drop the decap components and keep the count right
    print(f"strip_decaps: reading {args.def_path}")
    text = open(args.def_path).read()
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        print(f"strip_decaps: FAIL ({args.def_path} has no COMPONENTS section)")
        return 1
    statements = [entry for entry in re.split(r"(?<=;)\n", found.group(2)) if entry.strip()]
    kept = [entry for entry in statements if not re.match(r"\s*-\s+\S+\s+sg13g2_decap_\d+\b", entry)]
    removed = len(statements) - len(kept)
    if len(statements) != int(found.group(1)) or not removed:
        print(f"strip_decaps: FAIL ({len(statements)} components read, {found.group(1)} declared, {removed} decap cells)")
        return 1
    body = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "srx_chip.def"), "w") as out:
        out.write(text[:found.start()] + body + text[found.end():])

    # drop the same instances from the netlist
    netlist = open(args.netlist).read()
    stripped, count = re.subn(r"\n\s*sg13g2_decap_\d+\s+\S+\s*\([^;]*\);", "", netlist)
    if count != removed:
        print(f"strip_decaps: FAIL ({removed} decap cells in the DEF, {count} in the netlist)")
        return 1
    with open(os.path.join(args.out, "srx_chip.v"), "w") as out:
        out.write(stripped)
    print(f"strip_decaps: {removed} decap cells left out of {args.out}/srx_chip.def and srx_chip.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
