#!/usr/bin/env python3
"""Adds fill to the top's merged GDS: every metal up to TopMetal1 and the
front-end layers in the top's own area, TopMetal2 over the whole die."""

import argparse
import json
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

FILL_DATATYPE = 22
TOP_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DIE_METALS = ["TopMetal2"]
ACTIV = 1
GATPOLY = 5

# Bipolar device areas, which the kit's fill rules name TRANS
TRANS = 26

# Fill exclusion layers
NOFILL_DATATYPE = 23
NO_METAL_FILL = 160

# Margins on top of the kit's spacing rules, so that no fill sits at a rule's edge
MARGIN = 0.08
TOP_METAL_MARGIN = 0.1

# Least fill width of the kit's full rule set (MnFil.a1 and AFil.a1 there
# are 1.0 um), with a margin
LEAST_WIDTH = 1.2

# Activ squares, largest first, then GatPoly squares in what they leave
ACTIV_SIZES = [4.0, 2.0, LEAST_WIDTH]
GATPOLY_SIZE = 1.2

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


def um(value):
    return int(round(value / layout.dbu))


def keepouts(top, parts, trans_keepout):
    """Area that the fill leaves free: TRANS grown by its keep-out, and the given exclusion layers."""
    blocked = db.Region()
    for layer, datatype in parts:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            blocked.insert(top.begin_shapes_rec(index))
    index = layout.find_layer(TRANS, 0)
    if index is not None:
        blocked += db.Region(top.begin_shapes_rec(index)).sized(um(trans_keepout))
    return blocked.merged()


def tiles(die, size):
    for y in range(die.bottom, die.top, size):
        for x in range(die.left, die.right, size):
            yield db.Box(x, y, min(x + size, die.right), min(y + size, die.top))


def macro_outlines(top, size, layer):
    """Outlines of the instances wider than size that hold shapes on the layer."""
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.bbox().width() > size and not instance.cell.bbox_per_layer(layer).empty():
            outlines.insert(instance.bbox())
    return outlines.merged()


def fill_tiles(top, die, settings, blocked, sources, passes, avoid=None):
    """Fill boxes of the passes, tile by tile. The fill pattern is fitted to
    each piece of free area on its own, and each pass fills what the earlier
    ones left.

    Each box's footprint carries half the fill spacing on every side and
    stays inside its tile, so that boxes of different pieces, passes and
    tiles keep the spacing. A pattern fitted to each piece with only a margin
    around the earlier passes' boxes put boxes of neighbouring pieces closer
    than MnFil.b."""
    inside = db.Region(die).sized(-um(settings["edge"]))
    keepout = settings["keepout"]
    space = settings["space"]
    half = (space + 1) // 2
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("fill")
    marker = scratch.layer(1, 0)
    pattern = []
    for width, height in passes:
        cell = scratch.create_cell(f"fill_{width}_{height}")
        cell.shapes(marker).insert(db.Box(0, 0, width, height))
        pattern.append((cell.cell_index(), db.Box(-half, -half, width + half, height + half)))
    placed = db.Region()
    for window in tiles(die, um(settings["tile"])):
        open_area = (db.Region(window) & inside) - blocked
        if avoid is not None:
            open_area -= avoid.interacting(db.Region(window.enlarged(space, space)))
        if open_area.is_empty():
            continue
        near = window.enlarged(keepout, keepout)
        shapes = db.Region()
        for source in sources:
            shapes.insert(top.begin_shapes_rec_touching(source, near))
        free = open_area - shapes.sized(keepout)
        remaining = free.sized(half) & db.Region(window)
        for index, footprint in pattern:
            if remaining.is_empty():
                break
            left = db.Region()
            holder.fill_region(remaining, index, footprint, None, left, db.Vector(), None, db.Box())
            remaining = left

        # Growing the free area by half the spacing can close a narrow
        # notch, so boxes that leave the free area are dropped
        placed += db.Region(holder.begin_shapes_rec(marker)).inside(free)
        holder.clear_insts()
    return placed


def metal_job(gds, job):
    layout, top = load(gds)
    die = top.bbox()
    layer = job["layer"]
    sources = [layout.find_layer(layer, datatype) for datatype in (0, 2)]
    sources = [index for index in sources if index is not None]
    keepout = um(job["keepout"])

    # Macros keep this layer only where their own layout has shapes on it,
    # so the SRAMs take fill on the metals above their own
    blocked = db.Region()
    drawn = layout.find_layer(layer, 0)
    if job["top_area"] and drawn is not None:
        blocked = macro_outlines(top, um(job["macro"]), drawn).sized(keepout)
    blocked += keepouts(top, [(layer, NOFILL_DATATYPE), (NO_METAL_FILL, 0)], job["trans"])
    width, height, square, space = (um(value) for value in job["shapes"])
    passes = [(width, height), (height, width), (square, square)]
    if job["least"]:
        passes.append((um(LEAST_WIDTH), um(LEAST_WIDTH)))
    settings = {"edge": job["edge"], "keepout": keepout, "space": space, "tile": job["tile"]}
    placed = fill_tiles(top, die, settings, blocked, sources, passes)
    return {(layer, job["name"]): [(box.left, box.bottom, box.right, box.top)
                                   for box in (polygon.bbox() for polygon in placed.each())]}


def front_end_job(gds, job):
    """Activ squares, then GatPoly squares clear of them, both outside every cell and macro."""
    layout, top = load(gds)
    die = top.bbox()
    outlines = db.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
    outlines.merge()

    results = {}
    activ = db.Region()
    for layer, name, keepout_um, trans_um, space_um, sizes in job["layers"]:
        keepout = um(keepout_um)
        space = um(space_um)
        passes = [(um(size), um(size)) for size in sizes]
        settings = {"edge": job["edge"], "keepout": keepout, "space": space, "tile": job["tile"]}
        avoid = activ.sized(keepout) if layer == GATPOLY else None
        sources = [index for index in [layout.find_layer(layer, 0)] if index is not None]
        blocked = outlines.sized(keepout) + keepouts(top, [(layer, NOFILL_DATATYPE)], trans_um)
        placed = fill_tiles(top, die, settings, blocked, sources, passes, avoid)
        if layer == ACTIV:
            activ = placed
        results[(layer, name)] = [(box.left, box.bottom, box.right, box.top)
                                  for box in (polygon.bbox() for polygon in placed.each())]
    return results


def run(arguments):
    kind, gds, job = arguments
    return metal_job(gds, job) if kind == "metal" else front_end_job(gds, job)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rules", required=True, help="the platform's metal fill shapes (JSON)")
    parser.add_argument("--kit-rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--edge", type=float, default=5.0, help="fill-free band inside the die edge in um")
    parser.add_argument("--macro", type=float, default=50.0,
                        help="instances wider than this (um) are macros, filled by their own GDS")
    parser.add_argument("--workers", type=int, default=8)
    args = parser.parse_args()

    with open(args.rules) as handle:
        shapes = json.load(handle)["layers"]
    with open(args.kit_rules) as handle:
        rules = json.load(handle)["drc_rules"]

    # Metal: the platform's fill shape both ways round, then squares of the
    # rule's width, at the kit's fill spacing (MFil.b, TM1Fil.b), clear of
    # other metal by MFil.c or TM1Fil.c and of TRANS by MFil.d, TM1Fil.d or
    # TM2Fil.d. TopMetal2 keeps the platform's spacing to other metal, well
    # clear of the straps.
    jobs = []
    for name in TOP_METALS + DIE_METALS:
        fill = shapes[name]["non-opc"]
        top_metal = name.startswith("TopMetal")
        if name == "TopMetal2":
            keepout = fill["space_to_non_fill"]
        elif top_metal:
            keepout = rules["TM1Fil_c"] + TOP_METAL_MARGIN
        else:
            keepout = rules["MFil_c"] + MARGIN
        space = rules["TM1Fil_b"] if top_metal else rules["MFil_b"]
        trans = {"TopMetal1": rules["TM1Fil_d"], "TopMetal2": rules["TM2Fil_d"]}.get(name, rules["MFil_d"])
        square = rules["TM1Fil_a"] if top_metal else rules["MFil_a1"]
        jobs.append(("metal", args.gds, {
            "name": name, "layer": shapes[name]["layer"], "keepout": keepout, "trans": trans + MARGIN,
            "shapes": (fill["width"][0], fill["height"][0], square, space), "least": not top_metal,
            "top_area": name in TOP_METALS, "edge": args.edge, "macro": args.macro, "tile": args.tile}))

    # Front end: clear of every cell and macro outline by the spacing to the
    # cells' Activ, GatPoly, Cont and NWell (AFil.c, AFil.d, GFil.d, GFil.e),
    # which the outlines of their layouts cover, and clear of TRANS (AFil.e,
    # GFil.f)
    activ_keepout = max(rules["AFil_c"], rules["AFil_d"]) + MARGIN
    gatpoly_keepout = max(rules["GFil_d"], rules["GFil_e"]) + MARGIN
    jobs.append(("front_end", args.gds, {"edge": args.edge, "tile": args.tile, "layers": [
        (ACTIV, "Activ", activ_keepout, rules["AFil_e"] + MARGIN, rules["AFil_b"], ACTIV_SIZES),
        (GATPOLY, "GatPoly", gatpoly_keepout, rules["GFil_f"] + MARGIN, rules["GFil_c"], [GATPOLY_SIZE]),
    ]}))

    with ProcessPoolExecutor(max_workers=args.workers) as pool:
        results = list(pool.map(run, jobs))

    target = db.Layout()
    target.read(args.gds)
    top = target.top_cell()
    die_area = top.bbox().area()
    empty = []
    for result in results:
        for (layer, name), boxes in result.items():
            shapes_out = top.shapes(target.layer(layer, FILL_DATATYPE))
            area = 0
            for box in boxes:
                shapes_out.insert(db.Box(*box))
                area += (box[2] - box[0]) * (box[3] - box[1])
            print(f"top_fill: {name} {len(boxes)} shapes, {100.0 * area / die_area:.1f}% of the die")
            if not boxes:
                empty.append(name)

    target.write(args.out, repeatable())
    if empty:
        sys.exit(f"top_fill: no fill on {', '.join(empty)}")


if __name__ == "__main__":
    main()
