#!/usr/bin/env python3
"""Density of every layer that the partition owns, in its final GDS, against the kit's density rules."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# Rule values and layer numbers come from the kit's own deck, so they follow the installed PDK
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
BOUNDARY = "prboundary_drw"

# Layers as the deck composes them: drawn, filler and mask shapes joined, slits taken out
LAYERS = {
    "Activ": (["activ_drw", "activ_filler", "activ_mask"], []),
    "GatPoly": (["gatpoly_drw", "gatpoly_filler"], []),
    **{f"Metal{n}": ([f"metal{n}_drw", f"metal{n}_filler"], [f"metal{n}_slit"]) for n in range(1, 6)},
    "TopMetal1": (["topmetal1_drw", "topmetal1_filler"], ["topmetal1_slit"]),
}

# Rule name, layer, scope, bound, key of the value, key of the window size
RULES = [
    ("AFil.g", "Activ", "global", "min", "AFil_g", None),
    ("AFil.g1", "Activ", "global", "max", "AFil_g1", None),
    ("AFil.g2", "Activ", "window", "min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3", "Activ", "window", "max", "AFil_g3", "AFil_g_w"),
    ("GFil.g", "GatPoly", "global", "min", "GFil_g", None),
    ("M1.j", "Metal1", "global", "min", "M1_j", None),
    ("M1.k", "Metal1", "global", "max", "M1_k", None),
    *[(f"M{n}.j", f"Metal{n}", "global", "min", "Mn_j", None) for n in range(2, 6)],
    *[(f"M{n}.k", f"Metal{n}", "global", "max", "Mn_k", None) for n in range(2, 6)],
    *[(f"M{n}Fil.h", f"Metal{n}", "window", "min", "MFil_h", "MFil_h_w") for n in range(1, 6)],
    *[(f"M{n}Fil.k", f"Metal{n}", "window", "max", "MFil_k", "MFil_h_w") for n in range(1, 6)],
    ("TM1.c", "TopMetal1", "global", "min", "TM1_c", None),
    ("TM1.d", "TopMetal1", "global", "max", "TM1_d", None),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_deck():
    table = DECK / "sg13g2_tech_default.json"
    definitions = DECK / "layers_def.drc"
    if not table.is_file() or not definitions.is_file():
        fail(f"the kit's density deck is not found under {DECK}")
    with open(table) as handle:
        values = json.load(handle).get("drc_rules", {})
    numbers = {}
    with open(definitions) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if match:
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    needed = {key for rule in RULES for key in rule[4:] if key}
    missing = sorted(needed - values.keys())
    names = {name for parts, slits in LAYERS.values() for name in parts + slits} | {BOUNDARY}
    missing += sorted(names - numbers.keys())
    if missing:
        fail(f"the kit's deck lacks {', '.join(missing)}")
    return values, numbers


def region(layout, cell, numbers, names):
    shapes = db.Region()
    for name in names:
        index = layout.find_layer(*numbers[name])
        if index is not None:
            shapes += db.Region(cell.begin_shapes_rec(index))
    return shapes


def windows(chip, size, step):
    """Windows of size at step over the chip, with a last row and column that end on its far edges."""
    box = chip.bbox()

    def starts(low, high):
        if high - low <= size:
            return [low]
        found = list(range(low, high - size + 1, step))
        if found[-1] + size < high:
            found.append(high - size)
        return found

    for x in starts(box.left, box.right):
        for y in starts(box.bottom, box.top):
            yield db.Box(x, y, x + size, y + size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="candidate_scorer")
    args = parser.parse_args()

    values, numbers = read_deck()
    if not Path(args.gds).is_file():
        fail(f"{args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        fail(f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu

    # Chip area: the boundary layer, else the layout's extent, as the deck takes it
    chip = region(layout, cell, numbers, [BOUNDARY]).merged()
    source = "prBoundary"
    if chip.is_empty():
        chip = db.Region(cell.bbox())
        source = "layout extent"
    chip_area = chip.area()
    if chip_area == 0:
        fail(f"{args.top} is empty")
    print(f"chip area {chip_area * dbu * dbu:.0f} um2 from the {source}")

    # Areas are taken inside boxes, which is far quicker than a boolean with the chip on a flat layout
    chip_box = chip.bbox()
    rectangular = chip.count() == 1 and chip.area() == chip_box.area()
    layers = {}
    for name, (parts, slits) in LAYERS.items():
        shapes = region(layout, cell, numbers, parts)
        if slits:
            shapes -= region(layout, cell, numbers, slits)
        layers[name] = shapes if rectangular else shapes & chip
    measured = {}

    def share(layer, box):
        if (layer, str(box)) not in measured:
            inside = chip.area(box)
            measured[(layer, str(box))] = layers[layer].area(box) / inside if inside else None
        return measured[(layer, str(box))]

    failures = []
    print(f"{'rule':<10} {'layer':<10} {'scope':<28} {'density':>8} {'limit':>8}")
    for rule, layer, scope, bound, key, window_key in RULES:
        limit = float(values[key])
        if scope == "global":
            found = [(share(layer, chip_box), "whole partition")]
        else:
            size = round(float(values[window_key]) / dbu)
            found = [(share(layer, window), f"window at ({window.left * dbu:.0f}, {window.bottom * dbu:.0f})")
                     for window in windows(chip, size, size // 2)]
            found = [item for item in found if item[0] is not None]
        worst = min(found) if bound == "min" else max(found)
        broken = worst[0] < limit if bound == "min" else worst[0] > limit
        sign = ">=" if bound == "min" else "<="
        print(f"{rule:<10} {layer:<10} {worst[1]:<28} {100 * worst[0]:>7.2f}% {sign}{100 * limit:>5.1f}%"
              f"{'  FAIL' if broken else ''}")
        if broken:
            failures.append(f"{rule}: {layer} {100 * worst[0]:.2f}% in the {worst[1]}, limit {sign} "
                            f"{100 * limit:.1f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("the partition meets the kit's density rules on every layer it owns")


if __name__ == "__main__":
    main()
