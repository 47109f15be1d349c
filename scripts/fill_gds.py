#!/usr/bin/env python3
"""Adds metal, Activ and GatPoly fill to the partition's GDS, tile by tile, as flat shapes in its top cell."""

import argparse
import json
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

FILL_DATATYPE = 22
OWNED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ACTIV = 1
GATPOLY = 5
# Margins on top of the kit's spacing rules, so that no fill sits at a rule's edge
MARGIN = 0.08
EDGE = 1.0
# Least filler width of the kit's full rule set (MnFil.a1 and AFil.a1 there
# are 1.0 um), with a margin
LEAST_METAL_WIDTH = 1.2
LEAST_ACTIV_WIDTH = 1.2

layout = None


def grid(tile, size_x, size_y, pitch_x, pitch_y, offset_x, offset_y):
    """Boxes of a die-wide grid whose lower left corner lies in the tile, so that tiles never meet."""
    region = db.Region()
    column = int((tile.left - offset_x) // pitch_x)
    while offset_x + column * pitch_x < tile.right:
        x = offset_x + column * pitch_x
        row = int((tile.bottom - offset_y) // pitch_y)
        while offset_y + row * pitch_y < tile.top:
            y = offset_y + row * pitch_y
            if x >= tile.left and y >= tile.bottom:
                region.insert(db.Box(x, y, x + size_x, y + size_y))
            row += 1
        column += 1
    return region


def load(gds):
    global layout
    if layout is None:
        layout = db.Layout()
        layout.read(gds)
    return layout, layout.top_cell()


def tiles(die, tile):
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            yield db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            x += tile
        y += tile


def fill_passes(windows, inside, passes, placed=None):
    """Runs the passes over the tiles; each fills what the earlier ones left, at the fill spacing from them."""
    placed = placed if placed is not None else db.Region()
    for size_x, size_y, space, offset_x, offset_y, pitch_x, pitch_y in passes:
        kept = placed.sized(space - 1)
        added = db.Region()
        for window, reach, blockers in windows:
            candidates = grid(window, size_x, size_y, pitch_x, pitch_y, offset_x, offset_y)
            added += candidates.inside(inside).not_interacting(blockers).not_interacting(
                kept.interacting(db.Region(reach)))
        placed += added
    return placed


def metal_job(gds, job, tile_um):
    """Fill boxes of one metal layer, in database units."""
    layout, top = load(gds)
    dbu = layout.dbu
    die = top.bbox()
    inside = db.Region(die).sized(-round(EDGE / dbu))
    keepout = round(job["keepout"] / dbu)
    largest = round(job["largest"] / dbu)

    # Banks keep their own metal; the fill stays off them on every layer
    banks = db.Region()
    for instance in top.each_inst():
        if instance.cell.bbox().width() > round(50 / dbu):
            banks.insert(instance.bbox())
    banks = banks.sized(keepout)

    sources = [layout.find_layer(job["layer"], datatype) for datatype in (0, 2)]
    sources = [index for index in sources if index is not None]
    windows = []
    for window in tiles(die, round(tile_um / dbu)):
        # Boxes start in the tile but may reach past it by their own size
        reach = window.enlarged(keepout + largest, keepout + largest)
        shapes = db.Region()
        for source in sources:
            shapes.insert(top.begin_shapes_rec_touching(source, reach))
        windows.append((window, reach, shapes.sized(keepout) + banks.interacting(db.Region(reach))))
    passes = [tuple(round(value / dbu) for value in step) for step in job["passes"]]
    placed = fill_passes(windows, inside, passes)
    return {job["layer"]: [(box.left, box.bottom, box.right, box.top)
                           for box in (polygon.bbox() for polygon in placed.each())]}


def front_end_job(gds, job, tile_um):
    """Activ fill, then GatPoly fill clear of it, both outside every cell and macro."""
    layout, top = load(gds)
    dbu = layout.dbu
    die = top.bbox()
    inside = db.Region(die).sized(-round(EDGE / dbu))
    outlines = db.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
    outlines.merge()

    results = {}
    activ = db.Region()
    for layer, keepout_um, passes_um, largest_um in job["layers"]:
        keepout = round(keepout_um / dbu)
        largest = round(largest_um / dbu)
        blocked = outlines.sized(keepout)
        if layer == GATPOLY:
            # Kept off the Activ fill as well, so that no fill forms a gate
            blocked += activ.sized(keepout)
        windows = []
        for window in tiles(die, round(tile_um / dbu)):
            reach = window.enlarged(keepout + largest, keepout + largest)
            windows.append((window, reach, blocked.interacting(db.Region(reach))))
        passes = [tuple(round(value / dbu) for value in step) for step in passes_um]
        placed = fill_passes(windows, inside, passes)
        if layer == ACTIV:
            activ = placed
        results[layer] = [(box.left, box.bottom, box.right, box.top)
                          for box in (polygon.bbox() for polygon in placed.each())]
    return results


def row_bands(def_file):
    """Lowest row origin and row height in um, from the DEF's rows."""
    units = 1000.0
    origins = set()
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
            if match:
                origins.add(int(match.group(2)) / units)
    if len(origins) < 2:
        sys.exit(f"fill_gds: no rows in {def_file}")
    ordered = sorted(origins)
    return ordered[0], ordered[1] - ordered[0]


def run(arguments):
    kind, gds, job, tile_um = arguments
    return metal_job(gds, job, tile_um) if kind == "metal" else front_end_job(gds, job, tile_um)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the rows")
    parser.add_argument("--shapes", required=True, help="the platform's metal fill shapes (JSON)")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--workers", type=int, default=8)
    args = parser.parse_args()

    with open(args.shapes) as handle:
        shapes = json.load(handle)["layers"]
    with open(args.rules) as handle:
        rules = json.load(handle)["drc_rules"]
    row_origin, row_height = row_bands(args.def_file)

    # Metal: the platform's fill shape, then squares of the least width at two
    # phases, at the kit's fill spacing (MFil.b, TM1Fil.b) and clear of other
    # metal by MFil.c or TM1Fil.c
    jobs = []
    for name in OWNED_METALS:
        top_metal = name.startswith("TopMetal")
        space = rules["TM1Fil_b"] if top_metal else rules["MFil_b"]
        clear = (rules["TM1Fil_c"] if top_metal else rules["MFil_c"]) + MARGIN
        square = rules["TM1Fil_a"] if top_metal else rules["MFil_a1"]
        fill = shapes[name]["non-opc"]
        width, height = fill["width"][0], fill["height"][0]
        passes = [(width, height, space, 0, 0, width + space, height + space)]
        pitch = square + space
        passes += [(square, square, space, phase * pitch / 2, phase * pitch / 2, pitch, pitch) for phase in (0, 1)]
        if not top_metal:
            # Narrow gaps between wires take squares of the rule's least width
            least = LEAST_METAL_WIDTH
            passes.append((least, least, space, 0, 0, least + space, least + space))
        if name == "Metal1":
            # Filler cells carry only their rails, so squares centred in each
            # row fit between them
            passes.append((square, square, space, 0, row_origin + (row_height - square) / 2, pitch, row_height))
        jobs.append(("metal", args.gds, {"layer": shapes[name]["layer"], "keepout": clear, "largest": max(width, height),
                                         "passes": passes}, args.tile))

    # Front end: Activ squares at the AFil spacing, then GatPoly squares at
    # the GFil spacing, each clear of every cell and macro outline by the
    # rules' spacing to the cells' Activ, GatPoly, Cont and NWell (AFil.c,
    # GFil.d), which those outlines cover
    activ_space = rules["AFil_b"]
    activ_big = 4.0
    activ_small = 2.0
    gatpoly_space = rules["GFil_c"]
    gatpoly_size = 1.2
    front_end = {"layers": [
        (ACTIV, rules["AFil_c"] + MARGIN,
         [(activ_big, activ_big, activ_space, 0, 0, activ_big + activ_space, activ_big + activ_space),
          (activ_small, activ_small, activ_space, 0, 0, activ_small + activ_space, activ_small + activ_space),
          (LEAST_ACTIV_WIDTH, LEAST_ACTIV_WIDTH, activ_space, 0, 0, LEAST_ACTIV_WIDTH + activ_space,
           LEAST_ACTIV_WIDTH + activ_space)],
         activ_big),
        (GATPOLY, rules["GFil_d"] + MARGIN,
         [(gatpoly_size, gatpoly_size, gatpoly_space, 0, 0, gatpoly_size + gatpoly_space,
           gatpoly_size + gatpoly_space)],
         gatpoly_size),
    ]}
    jobs.append(("front_end", args.gds, front_end, args.tile))

    with ProcessPoolExecutor(max_workers=args.workers) as pool:
        results = list(pool.map(run, jobs))

    target_layout = db.Layout()
    target_layout.read(args.gds)
    top = target_layout.top_cell()
    die_area = top.bbox().area()
    names = {shapes[name]["layer"]: name for name in OWNED_METALS}
    names.update({ACTIV: "Activ", GATPOLY: "GatPoly"})
    failures = []
    for result in results:
        for layer, boxes in result.items():
            target = top.shapes(target_layout.layer(layer, FILL_DATATYPE))
            area = 0
            for box in boxes:
                target.insert(db.Box(*box))
                area += (box[2] - box[0]) * (box[3] - box[1])
            print(f"fill_gds: {names[layer]} {len(boxes)} shapes, {100.0 * area / die_area:.1f}% of the die")
            if not boxes:
                failures.append(names[layer])

    target_layout.write(args.out)
    if failures:
        sys.exit(f"fill_gds: no fill on {', '.join(failures)}")


if __name__ == "__main__":
    main()
