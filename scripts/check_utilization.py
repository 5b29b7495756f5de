#!/usr/bin/env python3
"""Core utilization check of the final layout"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [f"{platform}/{name}.lef" for name in
                        ("sg13g2_stdcell", "sg13g2_io", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    print(f"check_utilization: reading {args.def_path}")
    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(lefs)
    units, die, rows, components, nets = read_def(args.def_path)
    if not rows:
        print("check_utilization: FAIL (the DEF has no rows)")
        return 1

    # core from the rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + float(settings["row_height"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"core {core_width:.2f} x {core_height:.2f} um")

    # cells, taps and macros; fill and decap cells are left out
    macros = [c for c in components.values() if classes.get(c[0]) == "BLOCK"]
    placed = {name: c for name, c in components.items()
              if classes.get(c[0]) == "CORE" and not re.match(r"sg13g2_(fill|decap)", c[0])}
    cells = [c for name, c in placed.items() if not name.startswith("spare_")]
    spares = [c for name, c in placed.items() if name.startswith("spare_")]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells)
    spare_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in spares)
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"{len(cells)} cells {cell_area:.0f} um2, {len(macros)} macros {macro_area:.0f} um2")

    # spare cells and their ties count apart from the function
    with_spares = (cell_area + spare_area + macro_area) / (core_width * core_height)
    ties = sum(1 for name in placed if name.startswith("spare_") and name.endswith("_tie"))
    print(f"{len(spares) - ties} spare cells and {ties} tie cells {spare_area:.0f} um2, "
          f"utilization {100 * with_spares:.2f}% with them, {100 * utilization:.2f}% without")

    # the SRAM row or the area sets the core, as in the floorplan stage
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    halo = float(settings["macro_halo"])
    sram_width = max(sizes[m][0] for m in settings["sram_masters"])
    row_width = (float(settings["west_column_min"]) + 2 * halo + 2 * sram_width + float(settings["sram_gap"])
                 + float(settings["east_column_min"]))
    row_sets_core = core_width <= row_width + 2 * float(settings["site_width"]) + 1.0
    if row_sets_core:
        ok = utilization <= target + tolerance
        print(f"the SRAM row ({row_width:.1f} um) sets the core")
        verdict = f"utilization {100 * utilization:.1f}%, at most {100 * (target + tolerance):.0f}%"
    else:
        ok = abs(utilization - target) <= tolerance
        print(f"the cell area sets the core (SRAM row {row_width:.1f} um)")
        verdict = f"utilization {100 * utilization:.1f}%, within {100 * tolerance:.0f} points of {100 * target:.0f}%"
    print(f"{'PASS' if ok else 'FAIL'} {verdict}")
    print("check_utilization: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
