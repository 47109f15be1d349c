#!/usr/bin/env python3
"""Adds metal, Activ and GatPoly fill to the partition's GDS, tile by tile, as flat shapes in its top cell."""

import argparse
import json
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

FILL_DATATYPE = 22
OWNED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Preferred routing directions of the platform's technology LEF
VERTICAL_METALS = {"Metal2", "Metal4", "TopMetal1"}
ACTIV = 1
GATPOLY = 5
# Bipolar device areas, which the kit's fill rules name TRANS
TRANS = 26
# Fill exclusion layers
NOFILL_DATATYPE = 23
NO_METAL_FILL = 160
# Margins on top of the kit's spacing rules, so that no fill sits at a rule's edge
MARGIN = 0.08
EDGE = 1.0
# Least filler width of the kit's full rule set (MnFil.a1 and AFil.a1 there
# are 1.0 um), with a margin
LEAST_METAL_WIDTH = 1.2
LEAST_ACTIV_WIDTH = 1.2

layout = None



def repeatable():
    """GDS options without the write time, so that the same layout gives the same bytes."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    return options

def load(gds):
    global layout
    if layout is None:
        layout = db.Layout()
        layout.read(gds)
    return layout, layout.top_cell()


def keepouts(layout, top, parts, trans_keepout):
    """Area that the fill leaves free: TRANS grown by its keep-out, and the given exclusion layers."""
    blocked = db.Region()
    for layer, datatype in parts:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            blocked.insert(top.begin_shapes_rec(index))
    index = layout.find_layer(TRANS, 0)
    if index is not None:
        blocked += db.Region(top.begin_shapes_rec(index)).sized(round(trans_keepout / layout.dbu))
    return blocked.merged()


def tiles(die, tile):
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            yield db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            x += tile
        y += tile


def fill_tile(tile, free, sizes, space, dbu):
    """Boxes of the given sizes inside the free area of one tile, at least space apart.

    Each size fills what the larger ones left. The fill pattern takes its
    origin from each piece of free area on its own, because a die-wide raster
    misses most of the channels between wires."""
    half = (space + 1) // 2
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("fill")
    target = scratch.layer(1, 0)

    # Footprints carry half the spacing on each side and stay in the tile, so
    # that boxes of different pieces, sizes and tiles keep the spacing
    remaining = free.sized(half) & db.Region(tile)
    for width, height in sizes:
        cell = scratch.create_cell(f"fill_{width}_{height}")
        cell.shapes(target).insert(db.Box(0, 0, width, height))
        footprint = db.Box(-half, -half, width + half, height + half)
        left = db.Region()
        holder.fill_region(remaining, cell.cell_index(), footprint, None, left, db.Vector(), None, db.Box())
        remaining = left

    # Growing the free area by half the spacing can close a narrow notch, so
    # boxes that leave the free area are dropped
    return db.Region(holder.begin_shapes_rec(target)).inside(free)


def box_list(region):
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]


def metal_job(gds, job, tile_um):
    """Fill boxes of one metal layer, in database units."""
    layout, top = load(gds)
    dbu = layout.dbu
    die = top.bbox()
    inside = db.Region(die).sized(-round(EDGE / dbu))
    keepout = round(job["keepout"] / dbu)
    space = round(job["space"] / dbu)
    sizes = [(round(width / dbu), round(height / dbu)) for width, height in job["sizes"]]

    # Banks keep their own metal; the fill stays off them on every layer
    banks = db.Region()
    for instance in top.each_inst():
        if instance.cell.bbox().width() > round(50 / dbu):
            banks.insert(instance.bbox())
    banks = banks.sized(keepout)
    excluded = keepouts(layout, top, [(job["layer"], NOFILL_DATATYPE), (NO_METAL_FILL, 0)], job["trans"])

    sources = [layout.find_layer(job["layer"], datatype) for datatype in (0, 2)]
    sources = [index for index in sources if index is not None]
    placed = db.Region()
    for tile in tiles(die, round(tile_um / dbu)):
        reach = tile.enlarged(keepout, keepout)
        shapes = db.Region()
        for source in sources:
            shapes.insert(top.begin_shapes_rec_touching(source, reach))
        blockers = shapes.sized(keepout) + banks.interacting(db.Region(reach)) + excluded.interacting(db.Region(reach))
        free = (inside & db.Region(tile)) - blockers
        placed += fill_tile(tile, free, sizes, space, dbu)
    return {job["layer"]: box_list(placed)}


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
    for layer, keepout_um, trans_um, space_um, sizes_um in job["layers"]:
        keepout = round(keepout_um / dbu)
        space = round(space_um / dbu)
        sizes = [(round(width / dbu), round(height / dbu)) for width, height in sizes_um]
        blocked = outlines.sized(keepout) + keepouts(layout, top, [(layer, NOFILL_DATATYPE)], trans_um)
        if layer == GATPOLY:
            # Kept off the Activ fill as well, so that no fill forms a gate
            blocked += activ.sized(keepout)
        placed = db.Region()
        for tile in tiles(die, round(tile_um / dbu)):
            reach = db.Region(tile.enlarged(keepout, keepout))
            free = (inside & db.Region(tile)) - blocked.interacting(reach)
            placed += fill_tile(tile, free, sizes, space, dbu)
        if layer == ACTIV:
            activ = placed
        results[layer] = box_list(placed)
    return results


def run(arguments):
    kind, gds, job, tile_um = arguments
    return metal_job(gds, job, tile_um) if kind == "metal" else front_end_job(gds, job, tile_um)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file",
                        help="the routed DEF; not read, because each free area sets its own fill origin")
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

    # Metal: the platform's fill shape, squares of MFil.a1 or TM1Fil.a, then
    # strips and squares of the least width, at the kit's fill spacing
    # (MFil.b, TM1Fil.b), clear of other metal by MFil.c or TM1Fil.c and of
    # TRANS by MFil.d or TM1Fil.d. The long side of each shape runs along the
    # layer's routing, so that it fits between the wires.
    jobs = []
    for name in OWNED_METALS:
        top_metal = name.startswith("TopMetal")
        space = rules["TM1Fil_b"] if top_metal else rules["MFil_b"]
        clear = (rules["TM1Fil_c"] if top_metal else rules["MFil_c"]) + MARGIN
        trans = (rules["TM1Fil_d"] if top_metal else rules["MFil_d"]) + MARGIN
        square = rules["TM1Fil_a"] if top_metal else rules["MFil_a1"]
        fill = shapes[name]["non-opc"]
        short, long = sorted((fill["width"][0], fill["height"][0]))
        sizes = [(short, long), (square, square)]
        if not top_metal:
            sizes += [(LEAST_METAL_WIDTH, long), (LEAST_METAL_WIDTH, square), (LEAST_METAL_WIDTH, LEAST_METAL_WIDTH)]
        if name not in VERTICAL_METALS:
            sizes = [(height, width) for width, height in sizes]
        jobs.append(("metal", args.gds, {"layer": shapes[name]["layer"], "keepout": clear, "trans": trans,
                                         "space": space, "sizes": sizes}, args.tile))

    # Front end: Activ squares at the AFil spacing, then GatPoly squares at
    # the GFil spacing, each clear of every cell and macro outline by the
    # rules' spacing to the cells' Activ, GatPoly, Cont and NWell (AFil.c,
    # GFil.d), which those outlines cover, and clear of TRANS (AFil.e, GFil.f)
    activ_sizes = [(4.0, 4.0), (2.0, 2.0), (LEAST_ACTIV_WIDTH, LEAST_ACTIV_WIDTH)]
    gatpoly_size = 1.2
    front_end = {"layers": [
        (ACTIV, rules["AFil_c"] + MARGIN, rules["AFil_e"] + MARGIN, rules["AFil_b"], activ_sizes),
        (GATPOLY, rules["GFil_d"] + MARGIN, rules["GFil_f"] + MARGIN, rules["GFil_c"], [(gatpoly_size, gatpoly_size)]),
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

    target_layout.write(args.out, repeatable())
    if failures:
        sys.exit(f"fill_gds: no fill on {', '.join(failures)}")


if __name__ == "__main__":
    main()
