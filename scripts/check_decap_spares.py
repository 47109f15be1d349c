#!/usr/bin/env python3
"""Decap share and spare-cell groups of one level, from its final DEF and the LEFs."""

import argparse
import fnmatch
import math
import os
import re
import sys

from check_floorplan import read_lef
from flow_settings import read_settings

DECAP_MASTERS = ("sg13g2_decap_*",)
FILL_MASTERS = ("sg13g2_fill_*",)
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
DECAP_SHARE = 0.03
SPARE_SHARE = 0.02
SPARE_REACH_UM = 150.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_components(path):
    """Name, master, lower-left corner (um) and orientation of each component."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for item in re.split(r";\s*\n", section.group(2)):
        item = item.strip()
        if not item.startswith("-"):
            continue
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place:
            fail(f"component {words[1]} is not placed")
        components.append((words[1].replace("\\", ""), words[2],
                           int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} components, the DEF declares {section.group(1)}")
    return components


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, help="name printed with each figure")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="start of the spare groups' names, PREFIX<group>_[cell_]<n> and PREFIX<group>_tie[_<n>]")
    parser.add_argument("--patch", help="an ECO's patch record, whose gates are spares that no longer count")
    parser.add_argument("--every-type", metavar="SETTINGS",
                        help="layout settings whose spare_cells list each group must hold in full")
    args = parser.parse_args()

    missing = [path for path in [args.def_path] + args.lef if not os.path.isfile(path)]
    if missing:
        fail(f"{args.level}: missing {', '.join(missing)}")
    sizes, classes, directions = read_lef(args.lef)
    components = read_components(args.def_path)
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")

    # Areas by kind
    def area(master):
        width, height = sizes[master]
        return width * height

    cells = [component for component in components if classes.get(component[1], "").startswith("CORE")]
    fill = [component for component in cells if matches(component[1], FILL_MASTERS)]
    decap = [component for component in cells if matches(component[1], DECAP_MASTERS)]
    cell_area = sum(area(component[1]) for component in cells) - sum(area(component[1]) for component in fill)
    decap_area = sum(area(component[1]) for component in decap)
    failures = []

    # Decap counts toward the cell area it is measured against, the stricter reading
    decap_share = decap_area / cell_area if cell_area else 0.0
    print(f"{args.level} decap {len(decap)} cells, {decap_area:.0f} um2, {100 * decap_share:.2f}% of "
          f"{cell_area:.0f} um2 of standard cells without fillers (limit {100 * DECAP_SHARE:.0f}%)")
    if decap_share < DECAP_SHARE:
        failures.append(f"decap is {100 * decap_share:.2f}% of the standard-cell area, under {100 * DECAP_SHARE:.0f}%")

    # Spare groups by name, as either level's route step gives them
    group_pattern = re.compile(re.escape(args.spare_prefix) + r"(\d+)_(tie(?:_\d+)?|(?:cell_)?\d+)$")
    used = set()
    if args.patch:
        with open(args.patch) as handle:
            used = {line.split("\t")[2] for line in handle if line.startswith("gate\t")}
        if not used:
            failures.append(f"the patch record {args.patch} lists no gate")
    groups = {}
    group_masters = {}
    support = 0
    in_use = 0
    for name, master, x, y, _orient in components:
        match = group_pattern.match(name)
        if not match:
            continue
        if match.group(2).startswith("tie") or master in TIE_MASTERS:
            support += 1
            continue
        if name in used:
            in_use += 1
            continue
        width, height = sizes[master]
        groups.setdefault(match.group(1), []).append((x + width / 2, y + height / 2))
        group_masters.setdefault(match.group(1), set()).add(master)
    spare_cells = sum(len(members) for members in groups.values())

    # Spare types in each group
    if args.every_type:
        types = set(read_settings(args.every_type).get("spare_cells", []))
        if not types:
            failures.append(f"{args.every_type} lists no spare_cells")
        short = {group: sorted(types - masters) for group, masters in group_masters.items() if types - masters}
        print(f"{args.level} spare types: {len(groups) - len(short)} of {len(groups)} groups hold all "
              f"{len(types)} types of {args.every_type}")
        if short:
            group, lacking = sorted(short.items(), key=lambda item: int(item[0]))[0]
            failures.append(f"{len(short)} spare groups lack a type, such as group {group} without {', '.join(lacking)}")

    # The design's own instances: everything but fillers, decap and the spare groups
    if in_use != len(used):
        failures.append(f"{len(used) - in_use} gates of the patch record are not spare cells of this layout")
    design_instances = len(components) - len(fill) - len(decap) - spare_cells - support
    spare_share = spare_cells / design_instances if design_instances else 0.0
    print(f"{args.level} spares {spare_cells} free cells in {len(groups)} groups ({support} tie cells, "
          f"{in_use} in use), {100 * spare_share:.2f}% of {design_instances} instances "
          f"(limit {100 * SPARE_SHARE:.0f}%)")
    if not groups:
        failures.append(f"no spare cells named {args.spare_prefix}<group>_<n>")
    elif spare_share < SPARE_SHARE:
        failures.append(f"spares are {100 * spare_share:.2f}% of the instances, under {100 * SPARE_SHARE:.0f}%")

    # Flop reach, to each group's centre
    flop_masters = {master for (master, pin), direction in directions.items()
                    if pin == "CLK" and direction == "INPUT" and (master, "Q") in directions}
    centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
               for members in groups.values()]
    spare_names = {name for name, *_ in components if group_pattern.match(name)}
    flops = [component for component in components
             if component[1] in flop_masters and component[0] not in spare_names]
    if not flops:
        failures.append("no flops found")
    farthest, where = 0.0, None
    if centres:
        for name, master, x, y, _orient in flops:
            width, height = sizes[master]
            point = (x + width / 2, y + height / 2)
            nearest = min(math.dist(point, centre) for centre in centres)
            if nearest > farthest:
                farthest, where = nearest, name
        print(f"{args.level} farthest of {len(flops)} flops from a spare group: {farthest:.1f} um ({where}), "
              f"limit {SPARE_REACH_UM:.0f} um")
        if farthest > SPARE_REACH_UM:
            failures.append(f"flop {where} is {farthest:.1f} um from the nearest spare group")

    for failure in failures:
        print(f"FAIL {args.level} {failure}")
    if failures:
        sys.exit(1)
    print(f"{args.level} decap and spare targets met")


if __name__ == "__main__":
    main()
