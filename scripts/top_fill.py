#!/usr/bin/env python3
"""Adds fill to the top's merged GDS: every metal up to TopMetal1 and the
front-end layers in the top's own area, TopMetal2 over the whole die."""

import argparse
import json
import sys

import klayout.db as db

FILL_DATATYPE = 22
PARTITION_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DIE_METALS = ["TopMetal2"]

# Activ and GatPoly squares take turns on one grid, so no fill square forms a
# gate. The sizes, pitch and keep-out come from the kit's AFil and GFil rules.
FRONT_END = [("Activ", 1, 2.0), ("GatPoly", 5, 1.2)]
FRONT_END_PITCH = 3.4
FRONT_END_KEEPOUT = 1.5


def grid(window, width, height, pitch_x, pitch_y, origin_x, origin_y, parity=None):
    """Boxes of a die-wide grid whose lower left corners lie in the window."""
    boxes = db.Region()
    column = -(-(window.left - origin_x) // pitch_x)
    while origin_x + column * pitch_x < window.right:
        row = -(-(window.bottom - origin_y) // pitch_y)
        while origin_y + row * pitch_y < window.top:
            if parity is None or (column + row) % 2 == parity:
                x = origin_x + column * pitch_x
                y = origin_y + row * pitch_y
                boxes.insert(db.Box(x, y, x + width, y + height))
            row += 1
        column += 1
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rules", required=True, help="the platform's metal fill rules (JSON)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--edge", type=float, default=5.0, help="fill-free band inside the die edge in um")
    parser.add_argument("--macro", type=float, default=50.0,
                        help="instances wider than this (um) are macros, filled by their own GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    with open(args.rules) as handle:
        rules = json.load(handle)["layers"]

    die = top.bbox()
    inside = db.Region(die).sized(-um(args.edge))
    cells = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
        if instance.bbox().width() > um(args.macro):
            macros.insert(instance.bbox())
    cells.merge()
    macros.merge()

    jobs = []
    for name in PARTITION_METALS + DIE_METALS:
        rule = rules[name]
        fill = rule["non-opc"]
        keepout = um(fill["space_to_non_fill"])
        jobs.append({
            "name": name,
            "sources": [(rule["layer"], 0), (rule["layer"], 2)],
            "target": (rule["layer"], FILL_DATATYPE),
            "boxes": lambda window, fill=fill: grid(
                window, um(fill["width"][0]), um(fill["height"][0]),
                um(fill["width"][0] + fill["space_to_fill"]), um(fill["height"][0] + fill["space_to_fill"]),
                die.left, die.bottom),
            "keepout": keepout,
            "blocked": macros.sized(keepout) if name in PARTITION_METALS else db.Region(),
        })
    for parity, (name, layer, size) in enumerate(FRONT_END):
        offset = um((FRONT_END_PITCH - size) / 2)
        jobs.append({
            "name": name,
            "sources": [(layer, 0)],
            "target": (layer, FILL_DATATYPE),
            "boxes": lambda window, size=size, offset=offset, parity=parity: grid(
                window, um(size), um(size), um(FRONT_END_PITCH), um(FRONT_END_PITCH),
                die.left + offset, die.bottom + offset, parity),
            "keepout": um(FRONT_END_KEEPOUT),
            "blocked": cells.sized(um(FRONT_END_KEEPOUT)),
        })

    tile = um(args.tile)
    empty = []
    for job in jobs:
        sources = [layout.find_layer(*source) for source in job["sources"]]
        sources = [index for index in sources if index is not None]
        target = layout.layer(*job["target"])
        count = 0
        area = 0
        for y in range(die.bottom, die.top, tile):
            for x in range(die.left, die.right, tile):
                window = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
                open_area = (db.Region(window) & inside) - job["blocked"]
                if open_area.is_empty():
                    continue
                near = window.enlarged(job["keepout"], job["keepout"])
                shapes = db.Region()
                for source in sources:
                    shapes.insert(top.begin_shapes_rec_touching(source, near))
                free = open_area - shapes.sized(job["keepout"])
                placed = job["boxes"](window).inside(free)
                top.shapes(target).insert(placed)
                count += placed.count()
                area += placed.area()
        print(f"top_fill: {job['name']} {count} shapes, {100.0 * area / die.area():.1f}% of the die")
        if count == 0:
            empty.append(job["name"])

    layout.write(args.out)
    if empty:
        sys.exit(f"top_fill: no fill on {', '.join(empty)}")


if __name__ == "__main__":
    main()
