#!/usr/bin/env python3
"""Derives the partition's outline, macro places and pin places from the
synthesized netlist and writes them as Tcl for the floorplan step."""

import argparse
import math
import sys

from flow_settings import read_lef_sizes, read_netlist_cells, read_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
GRID = 0.005


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(args.lef)
    instances, ports = read_netlist_cells(args.netlist)

    # Area of the synthesized netlist
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    flops = 0
    prefix = settings["scan_cell_prefix"]
    macros = []
    for master, name in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            macros.append((master, name))
            continue
        cell_area += width * height
        twin = prefix + master[len("sg13g2_"):]
        if master.startswith("sg13g2_df") and twin in sizes:
            flops += 1
            scan_growth += (sizes[twin][0] - width) * sizes[twin][1]

    macro_master = settings["macro_master"]
    if len(macros) != len(settings["macro_order"]):
        sys.exit(f"floorplan: found {len(macros)} macros, the plan places {len(settings['macro_order'])}")
    macro_width, macro_height = sizes[macro_master]

    # Core area for the target utilization after scan and repair
    expected_cells = (cell_area + scan_growth) * settings["repair_growth"]
    core_area = (expected_cells + macro_area) / settings["target_utilization"]

    # Keep the plan's shape, but never narrower than the two banks and their halos
    margin = settings["core_margin"]
    aspect = (settings["plan_width"] - 2 * margin) / (settings["plan_height"] - 2 * margin)
    halo = settings["macro_halo"]
    gap = settings["macro_gap"]
    least_width = 2 * macro_width + gap + 2 * halo
    core_width = snap_up(max(math.sqrt(core_area * aspect), least_width), SITE_WIDTH)
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)

    # A drop-in layout keeps the core of an earlier release instead
    if "fixed_core" in settings:
        core_width, core_height = (float(value) for value in settings["fixed_core"])

    # The pins take the southern half of the west edge, which sets a least height
    port_bits = sum(width for _name, _direction, width, _low in ports)
    pitch = settings["pin_pitch_tracks"] * TRACK_Y
    least_height = snap_up(2 * port_bits * pitch, ROW_HEIGHT)
    if least_height > core_height:
        print(f"floorplan: core raised from {core_height} to {least_height} um for {port_bits} pins")
        core_height = least_height
    margin_x = snap_up(margin, SITE_WIDTH)
    margin_y = snap_up(margin, ROW_HEIGHT)
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))

    # Banks side by side along the north edge, pins facing the logic
    centre_x = (core[0] + core[2]) / 2
    macro_y = snap(core[3] - macro_height - GRID, GRID)
    while macro_y + macro_height > core[3]:
        macro_y = round(macro_y - GRID, 3)
    west_x = snap(centre_x - gap / 2 - macro_width - core[0], SITE_WIDTH) + core[0]
    east_x = round(west_x + macro_width + gap, 3)
    places = [(round(west_x, 3), macro_y), (east_x, macro_y)]
    keepout = (round(west_x - halo, 3), round(macro_y - halo, 3),
               round(east_x + macro_width + halo, 3), core[3])

    # Pins on the west edge, southern half, bus by bus, clock in the middle
    names = []
    for name, _direction, width, low in ports:
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{low + bit}]" for bit in range(width))
    names.remove("clk")
    names.insert(len(names) // 2, "clk")
    span = (len(names) - 1) * pitch
    south, north = core[1], (core[1] + core[3]) / 2
    if span > north - south:
        sys.exit(f"floorplan: {len(names)} pins need {span:.1f} um, the southern half has {north - south:.1f}")
    first_y = snap((south + north - span) / 2, TRACK_Y)

    utilization = (expected_cells + macro_area) / (core_width * core_height)
    with open(args.out, "w") as out:
        out.write("# Written by scripts/floorplan.py from the synthesized netlist\n\n")
        out.write(f"# cells {cell_area:.0f} um2, {flops} flops (+{scan_growth:.0f} um2 for scan), "
                  f"macros {macro_area:.0f} um2\n")
        out.write(f"# expected utilization {100 * utilization:.1f}% of {core_width} x {core_height} um\n\n")
        out.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        out.write(f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n")
        out.write(f"set macro_places {{{' '.join(f'{{{x} {y}}}' for x, y in places)}}}\n")
        out.write(f"set macro_keepout {{{' '.join(str(value) for value in keepout)}}}\n\n")
        out.write("proc place_partition_pins {layer} {\n")
        for index, name in enumerate(names):
            y = round(first_y + index * pitch, 3)
            out.write(f"    place_pin -pin_name {{{name}}} -layer $layer -location {{0 {y}}} "
                      f"-force_to_die_boundary\n")
        out.write("}\n")

    print(f"floorplan: cells {cell_area:.0f} um2 ({len(instances) - len(macros)} cells, {flops} flops), "
          f"macros {macro_area:.0f} um2, scan +{scan_growth:.0f} um2")
    print(f"floorplan: die {die_width} x {die_height} um, core {core_width} x {core_height} um, "
          f"expected utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
