#!/usr/bin/env python3
"""Layers of two GDS files that differ, named as the kit's masks."""

import argparse
import re
import sys

import klayout.db as db


def mask_names(layer_properties):
    """Mask name of each GDS layer number, from the drawing entries of the kit's layer properties."""
    with open(layer_properties) as handle:
        text = handle.read()
    names = {}
    for name, layer in re.findall(r"<name>([A-Za-z0-9_]+)\.drawing</name>\s*<source>(\d+)/0</source>", text):
        names.setdefault(int(layer), name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--allowed", nargs="*", default=[], help="masks that may differ")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = mask_names(args.layers)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)

    layer_keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    old_top = before.top_cell()
    new_top = after.top_cell()
    failures = []
    if old_top.name != new_top.name:
        failures.append(f"top cells differ: {old_top.name} and {new_top.name}")

    # Each layer flattened from the top cell, kept hierarchical so that equal
    # cells are compared once
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = {}
    for layer, datatype in layer_keys:
        regions = []
        for layout, top in ((before, old_top), (after, new_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed[(layer, datatype)] = difference.area() * before.dbu * before.dbu

    print("mask        layer  datatype  XOR area (um2)")
    masks = set()
    for (layer, datatype), area in sorted(changed.items()):
        mask = names.get(layer, f"layer {layer}")
        masks.add(mask)
        print(f"{mask:<11} {layer:>5}  {datatype:>8}  {area:>14.3f}")
    print(f"masks that differ: {', '.join(sorted(masks)) if masks else 'none'}")

    for mask in sorted(masks):
        if mask not in args.allowed:
            failures.append(f"mask {mask} differs")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS only allowed masks differ")


if __name__ == "__main__":
    main()
