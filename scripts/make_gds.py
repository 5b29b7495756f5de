#!/usr/bin/env python3
"""Layout stream with seal ring and fill"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
CELL_GDS = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds",
            "RM_IHPSG13_1P_512x64_c2_bm_bist.gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"]
# the SRAM layouts hold empty place-holder cells of the bit-cell kit
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# fill: layer, GDS number, tile sizes (width, height) from large to small, spacing, distance to other
# shapes (um), over the SRAMs, over the pad cells
# The SRAMs carry no Metal5 or top metal of their own, and the pad cells almost no Metal2, so those
# layers are filled over them. The pad ring is a quarter of the die, and without Metal2 fill there
# the global density stayed at 26%.
# Metal2 and Metal3 keep 0.7 um between tiles and 0.5 um to the wires, which is above the kit's
# 0.6 um and 0.42 um, and add 2 by 5 um strips along their routing direction. With 1 um spacing and
# square tiles only, the worst 800 um window over the logic between the SRAM blocks was 21% on
# Metal2 and 20% on Metal3, below the 25% minimum.
# No tile is narrower than 2 um or smaller than 4 um2, the kit's stricter reading of the filler
# width and area. Top metal fill is at least 5 um wide (TM1Fil.a, TM2Fil.a).
METAL_FILL = [
    ("Metal1", 8, ((5.0, 5.0), (2.0, 2.0)), 1.0, 1.0, False, False),
    ("Metal2", 10, ((5.0, 5.0), (2.0, 5.0), (2.0, 2.0)), 0.7, 0.5, False, True),
    ("Metal3", 30, ((5.0, 5.0), (5.0, 2.0), (2.0, 2.0)), 0.7, 0.5, False, False),
    ("Metal4", 50, ((5.0, 5.0), (2.0, 2.0)), 1.0, 1.0, False, False),
    ("Metal5", 67, ((5.0, 5.0), (2.0, 2.0)), 1.0, 1.0, True, False),
    ("TopMetal1", 126, ((10.0, 10.0), (5.0, 5.0)), 3.0, 3.0, True, False),
    ("TopMetal2", 134, ((10.0, 10.0), (5.0, 5.0)), 3.0, 3.0, True, False),
]
FILL_DATATYPE = 22

# front-end fill: layers, distance to the cells, crossed tile and its spacing, tiles alone and theirs (um)
# GatPoly fill over Activ fill must overhang it by 0.18 um or more (GFil.j), so every Activ tile is crossed by
# two GatPoly strips that run 0.35 um past its left and right edges and stop 0.3 um inside its top and bottom.
# Activ or GatPoly tiles alone fill what the crossed tiles leave, 1.1 um from the other layer.
ACTIV = 1
GATPOLY = 5
FRONT_DISTANCE = 1.1
CROSSED = {ACTIV: [(0.35, 0.0, 3.75, 3.4)], GATPOLY: [(0.0, 0.3, 4.1, 1.3), (0.0, 2.1, 4.1, 3.1)]}
CROSSED_SPACE = (0.9, 1.6)
ACTIV_TILE = (3.4, 1.6)
GATPOLY_TILE = (2.0, 1.2)
SEAL_WIDTH = 60.0
GRID = 0.005


def log(message):
    print(f"make_gds: {message}", flush=True)


def read_def(def_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in LEFS]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top_name):
    """Replace the LEF views by the cells' layouts and keep only the top's tree."""
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in CELL_GDS:
        layout.read(os.path.join(PLATFORM, "gds", name))
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name) and cell.name != top_name]
    if empty:
        raise SystemExit(f"make_gds: cells without layout: {' '.join(sorted(empty)[:10])}")
    return merged, top


def seal_ring(die_width, die_height, folder):
    """Seal ring from the kit's PCell, drawn by KLayout with the kit's technology."""
    path = os.path.join(folder, "sealring.gds")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(PDK, "libs.tech", "klayout"))
    script = os.path.join(PDK, "libs.tech", "klayout", "tech", "scripts", "sealring.py")
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"width={die_width}",
                    "-rd", f"height={die_height}", "-rd", f"output={path}"], env=env, check=True)
    return path


def tiles(layout, area, pattern, space_x, space_y):
    """Copies of a pattern on the drawing grid that lie wholly inside the area, flat on the fill datatype."""
    dbu = layout.dbu
    sx, sy, g = (round(value / dbu) for value in (space_x, space_y, GRID))
    scratch = db.Layout()
    scratch.dbu = dbu
    tile = scratch.create_cell("tile")
    for number, boxes in pattern.items():
        for box in boxes:
            tile.shapes(scratch.layer(number, FILL_DATATYPE)).insert(db.Box(*(round(value / dbu) for value in box)))
    bbox = tile.bbox()
    holder = scratch.create_cell("holder")
    if area.is_deep():
        flat = db.Region()
        flat.insert(area.each_merged())
        area = flat
    # Shifted copies of the pattern reach into the channels between the wires, and their tiles are
    # snapped back to the drawing grid. The footprint adds half the spacing and one grid step to
    # each side of the pattern to keep snapped tiles one spacing apart and inside the area.
    footprint = bbox.enlarged(sx // 2 + g, sy // 2 + g)
    holder.fill_region_multi(area.sized(sx // 2, sy // 2), tile.cell_index(), footprint,
                             db.Vector(bbox.width() + sx, 0), db.Vector(0, bbox.height() + sy), db.Vector(0, 0),
                             None, db.Box())
    holder.flatten(True)
    # copy the tiles out, since a region read from the scratch layout dies with it
    fill = {}
    for number in pattern:
        region = db.Region()
        region.insert(holder.shapes(scratch.layer(number, FILL_DATATYPE)))
        fill[number] = region.snapped(g, g)
    return fill


def add_fill(layout, top, core, keepout, pads, srams, outlines):
    dbu = layout.dbu
    shapes = db.DeepShapeStore()
    for name, number, sizes, space, distance, over_srams, over_pads in METAL_FILL:
        started = time.time()
        drawn = db.Region(top.begin_shapes_rec_touching(layout.layer(number, 0), core.bbox()), shapes)
        for datatype in (2, 4, 5):
            drawn += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)), shapes)
        area = core - keepout - drawn.merged().sized(round(distance / dbu))
        if not over_srams:
            area -= srams
        if not over_pads:
            area -= pads
        # fill the largest tiles first, then the smaller ones in what is left
        fill = db.Region()
        for width, height in sizes:
            if not fill.is_empty():
                area -= fill.sized(round(space / dbu))
            fill += tiles(layout, area, {number: [(0.0, 0.0, width, height)]}, space, space)[number]
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        log(f"{name} fill {fill.count()} tiles in {time.time() - started:.0f} s")

    # front-end fill stays clear of every cell's outline
    started = time.time()
    area = core - keepout - pads - srams - outlines.sized(round(FRONT_DISTANCE / dbu))
    crossed = tiles(layout, area, CROSSED, *CROSSED_SPACE)
    activ = crossed[ACTIV]
    gatpoly = crossed[GATPOLY]
    log(f"Activ fill {activ.count()} tiles crossed by {gatpoly.count()} GatPoly strips")

    # add Activ and GatPoly tiles alone in what is left
    width, space = ACTIV_TILE
    clear = area - gatpoly.sized(round(FRONT_DISTANCE / dbu)) - activ.sized(round(space / dbu))
    alone = tiles(layout, clear, {ACTIV: [(0.0, 0.0, width, width)]}, space, space)[ACTIV]
    activ += alone
    log(f"Activ fill {alone.count()} tiles alone")
    width, space = GATPOLY_TILE
    clear = area - activ.sized(round(FRONT_DISTANCE / dbu)) - gatpoly.sized(round(space / dbu))
    alone = tiles(layout, clear, {GATPOLY: [(0.0, 0.0, width, width)]}, space, space)[GATPOLY]
    gatpoly += alone
    log(f"GatPoly fill {alone.count()} tiles alone")
    top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILL_DATATYPE)).insert(gatpoly)
    square_mm = dbu * dbu / 1e6
    log(f"Activ fill {activ.area() * square_mm:.3f} mm2, GatPoly fill {gatpoly.area() * square_mm:.3f} mm2 "
        f"in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="srx_chip")
    parser.add_argument("--no-fill", action="store_true")
    args = parser.parse_args()

    started = time.time()
    log(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    layout, top = merge_cells(layout, args.top)
    log(f"merged the cells' layouts in {time.time() - started:.0f} s")

    # the die is the DEF's outline; the ring goes into the margin outside the pads
    with open(args.def_path) as source:
        head = source.read(20000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    x0, y0, x1, y1 = (int(value) for value in
                      re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head).groups())
    die = db.Box(round(x0 / units / layout.dbu), round(y0 / units / layout.dbu),
                 round(x1 / units / layout.dbu), round(y1 / units / layout.dbu))
    with tempfile.TemporaryDirectory() as folder:
        ring = db.Layout()
        ring.read(seal_ring((x1 - x0) / units, (y1 - y0) / units, folder))
        ring_top = ring.top_cell()
        target = layout.create_cell(ring_top.name)
        target.copy_tree(ring_top)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans(die.left, die.bottom)))
    log("seal ring added")

    if not args.no_fill:
        # fill the die inside the ring, clear of the bond pads, and of pads and SRAMs where they have metal
        inner = db.Region(die.enlarged(-round(SEAL_WIDTH / layout.dbu)))
        keepout = db.Region()
        pads = db.Region()
        srams = db.Region()
        outlines = db.Region()
        for instance in top.each_inst():
            cell = instance.cell
            if cell.name == ring_top.name:
                continue
            box = instance.bbox()
            if cell.name.startswith("bondpad"):
                keepout.insert(box)
            elif cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
                pads.insert(box)
            elif cell.name.startswith("RM_IHPSG13"):
                srams.insert(box)
            elif not cell.name.startswith("VIA_"):
                outlines.insert(box)
        keepout = keepout.sized(round(2.0 / layout.dbu)).merged()
        pads = pads.sized(round(2.0 / layout.dbu)).merged()
        srams = srams.sized(round(2.0 / layout.dbu)).merged()
        outlines.merge()
        add_fill(layout, top, inner, keepout, pads, srams, outlines)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
