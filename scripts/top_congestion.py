#!/usr/bin/env python3
"""Sorts the global router's congested cells of the top by region and fails on
overflow in the routing arms."""

import argparse
import re
import sys

from check_floorplan import read_def, read_lef
from flow_settings import read_settings

MARKER = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                    r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _classes, _directions = read_lef(args.lef)
    design = read_def(args.def_path)
    die = design["die"]

    boxes = []
    for name in settings["partition_order"]:
        component = design["components"].get(name)
        if component is None or component["place"] is None:
            sys.exit(f"top_congestion: partition {name} is not placed")
        width, height = sizes[component["master"]]
        x, y = component["place"]
        boxes.append((x, y, x + width, y + height))
    west = min(box[0] for box in boxes)
    east = max(box[2] for box in boxes)
    strip = min(box[1] for box in boxes)

    def region(x, y):
        if y < strip:
            return "strip"
        if x < west:
            return "west arm"
        if x > east:
            return "east arm"
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
            return "over partitions"
        if y > max(box[3] for box in boxes):
            return "north margin"
        return "channels"

    with open(args.report) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"top_congestion: {text.count('violation type:')} markers, {len(markers)} parsed")

    regions = {name: [0, 0] for name in ("west arm", "east arm", "strip", "channels", "over partitions",
                                          "north margin")}
    # The router's own overflow of the gcell, which counts the layer adjustments
    # that the raw capacity leaves out
    for _capacity, _usage, congestion, x1, y1, x2, y2 in markers:
        name = region((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        regions[name][0] += 1
        regions[name][1] += int(congestion)

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, arms west of {west:.2f} and east of "
          f"{east:.2f} um above {strip:.2f} um")
    print(f"{'region':<16} {'gcells':>7} {'overflow':>9}")
    for name, (cells, overflow) in regions.items():
        print(f"{name:<16} {cells:>7} {overflow:>9}")
    arm_overflow = regions["west arm"][1] + regions["east arm"][1]
    if arm_overflow:
        print(f"FAIL {arm_overflow} tracks of overflow in the arms")
        sys.exit(1)
    print("no overflow in the arms")


if __name__ == "__main__":
    main()
