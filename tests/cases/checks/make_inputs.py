#!/usr/bin/env python3
"""Writes the inputs on which the project's sign-off checks are seen to pass and to fail."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PARTITION = "candidate_scorer"
# Layer and datatype of the drawn shapes, as in the kit's layer table
DRAWN = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
         "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0)}
BOUNDARY = (189, 0)


def fill_gds(path, share):
    """A partition-sized cell with stripes of the given share on every layer it owns."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(PARTITION)
    width, height, pitch = 1760.0, 670.0, 10.0
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))
    for number, datatype in DRAWN.values():
        shapes = cell.shapes(layout.layer(number, datatype))
        x = 0.0
        while x < width:
            shapes.insert(db.DBox(x, 0, min(x + share * pitch, width), height))
            x += pitch
    layout.write(str(path))


def scaled_currents(source, target, factor):
    """The run's current files with every current multiplied by factor."""
    target.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        with open(source / f"{net}.current.csv") as reader, open(target / f"{net}.current.csv", "w") as writer:
            rows = csv.reader(reader)
            out = csv.writer(writer, lineterminator="\n")
            out.writerow(next(rows))
            for row in rows:
                out.writerow(row[:6] + [f"{float(row[6]) * factor:.4e}"])


def spare_and_decap_def(source, target, drop_group):
    """A placed DEF with decap cells and spare groups added the way the flow names them.

    With drop_group, the group nearest the first flop is left out, so that flop is
    farther than 150 um from any group."""
    text = Path(source).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    items = [item.strip() for item in re.split(r";\s*\n", section.group(2)) if item.strip().startswith("-")]
    places = []
    flops = []
    for item in items:
        place = re.search(r"\( (-?\d+) (-?\d+) \)", item)
        if place:
            places.append((int(place.group(1)), int(place.group(2))))
            if re.match(r"- \S+ sg13g2_s?dfrbpq?_", item):
                flops.append(places[-1])
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    pitch = 200 * scale
    columns = math.ceil((max(xs) - min(xs)) / pitch)
    rows = math.ceil((max(ys) - min(ys)) / pitch)
    # 5% of the cells' count as decap_8 (5.76 x 3.78 um), which is over 3% of the area
    decap_count = len(items) // 20
    group_size = math.ceil(0.021 * len(items) / (columns * rows))
    centres = [(min(xs) + (c + 0.5) * (max(xs) - min(xs)) / columns, min(ys) + (r + 0.5) * (max(ys) - min(ys)) / rows)
               for c in range(columns) for r in range(rows)]
    dropped = None
    if drop_group:
        first = flops[0]
        dropped = min(range(len(centres)), key=lambda index: math.dist(first, centres[index]))
    added = []
    for index in range(decap_count):
        x, y = places[index % len(places)]
        added.append(f"- decap_{index} sg13g2_decap_8 + PLACED ( {x} {y} ) N")
    for group, (x, y) in enumerate(centres):
        if group == dropped:
            continue
        for member in range(group_size):
            added.append(f"- spare_{group}_cell_{member} sg13g2_nand2_2 + PLACED ( {round(x)} {round(y)} ) N")
        added.append(f"- spare_{group}_tie_0 sg13g2_tielo + PLACED ( {round(x)} {round(y)} ) N")
    body = "".join(f"    {item} ;\n" for item in items + added)
    text = text[:section.start()] + f"COMPONENTS {len(items) + len(added)} ;\n{body}END COMPONENTS" + \
        text[section.end():]
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--placed-def", help="a placed DEF of either level, for the decap and spare cases")
    parser.add_argument("--ir", help="a folder with VDD.current.csv and VSS.current.csv, for the current cases")
    parser.add_argument("--gds", action="store_true", help="write the fill cases (needs the klayout module)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.gds:
        # 45% meets every minimum and maximum, 20% misses the metals' 35%
        fill_gds(out / "fill_pass.gds", 0.45)
        fill_gds(out / "fill_sparse.gds", 0.20)
    if args.ir:
        # 40 times the currents puts the worst via of a placed grid above its limit
        scaled_currents(Path(args.ir), out / "current_high" / "ir", 40.0)
    if args.placed_def:
        spare_and_decap_def(args.placed_def, out / "spares_pass.def", False)
        spare_and_decap_def(args.placed_def, out / "spares_far.def", True)
    if not (args.gds or args.ir or args.placed_def):
        sys.exit("make_inputs: name at least one of --gds, --ir and --placed-def")


if __name__ == "__main__":
    main()
