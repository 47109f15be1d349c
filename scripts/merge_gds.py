#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views."""

import argparse
import sys

import klayout.db as db



def repeatable():
    """GDS options without the write time, so that the same layout gives the same bytes."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    return options

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_labels = True
    config.produce_pins = True
    # Take every macro from its GDS, never from its LEF abstract
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # A cell that no GDS held would stream as an empty abstract
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

    # Nothing but the design's own hierarchy goes out
    for cell in [layout.cell(index) for index in range(layout.cells())]:
        if cell is not None and cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()

    layout.write(args.out, repeatable())
    print(f"merge_gds: {layout.cells()} cells written to {args.out}")


if __name__ == "__main__":
    main()
