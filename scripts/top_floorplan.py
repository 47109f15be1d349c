#!/usr/bin/env python3
"""Derives the top's outline, partition and SRAM places and pin places from the
partition's abstract and the synthesized netlist, and writes them as Tcl."""

import argparse
import math
import sys

from flow_settings import read_lef_sizes, read_netlist_cells, read_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
GRID = 0.005

WEST_PINS = ("pix_", "rst_n", "por_n", "clk", "ref_")
EAST_PINS = ("vec_",)
NORTH_PINS = ("ring_",)


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def bits(ports, prefixes):
    """Port bits whose names start with one of the prefixes, in the prefixes' order."""
    names = []
    for prefix in prefixes:
        for name, _direction, width, low in ports:
            if not name.startswith(prefix) or (prefix in ("clk", "rst_n", "por_n") and name != prefix):
                continue
            if width == 1:
                names.append(name)
            else:
                names.extend(f"{name}[{low + bit}]" for bit in range(width))
    return names


def spread(names, centre, pitch, low, high, side):
    span = (len(names) - 1) * pitch
    first = max(low, min(centre - span / 2, high - span))
    if first < low or first + span > high:
        sys.exit(f"top_floorplan: {len(names)} {side} pins need {span:.1f} um, the edge has {high - low:.1f}")
    return first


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

    # Partition outline as measured in its abstract
    partition = settings["partition_master"]
    if partition not in sizes:
        sys.exit(f"top_floorplan: no abstract of {partition} among the LEF files")
    part_width, part_height = sizes[partition]
    names = [name.lstrip("\\") for master, name in instances if master == partition]
    if sorted(names) != sorted(settings["partition_order"]):
        sys.exit(f"top_floorplan: partitions {names} in the netlist, the plan has {settings['partition_order']}")

    # Outline: arms, two columns of partitions and the channel, over the south strip
    arm = settings["arm_width"]
    channel = settings["channel_width"]
    margin = settings["edge_margin"]
    strip = settings["strip_height"]
    die_width = snap_up(2 * (margin + arm) + 2 * part_width + channel, SITE_WIDTH)
    die_height = snap_up(strip + 2 * part_height + channel + margin, ROW_HEIGHT)

    # A plan with a ratio range sets the strip from the measured partition: the
    # lowest strip in whole rows for the range's upper end is printed, and an
    # outline outside the range stops the floorplan
    if "ratio_range" in settings:
        low, high = (float(value) for value in settings["ratio_range"])
        lowest = snap_up(die_width / high - 2 * part_height - channel - margin, ROW_HEIGHT)
        print(f"top_floorplan: the lowest strip for {high}:1 is {lowest} um, the plan's is {strip} um")
        if not low <= die_width / die_height <= high:
            sys.exit(f"top_floorplan: die {die_width} x {die_height} um is {die_width / die_height:.3f}:1, "
                     f"outside {low} to {high}")

    margin_x = snap_up(settings["core_margin"], SITE_WIDTH)
    margin_y = snap_up(settings["core_margin"], ROW_HEIGHT)
    core = (margin_x, margin_y, round(die_width - margin_x, 3),
            round(margin_y + math.floor((die_height - 2 * margin_y) / ROW_HEIGHT) * ROW_HEIGHT, 3))

    # Partitions on the routing tracks, so that their pins stay on the top's tracks
    west_x = snap(margin + arm, TRACK_X)
    east_x = snap_down(west_x + part_width + channel, TRACK_X)
    south_y = snap(strip, TRACK_Y)
    north_y = snap_down(south_y + part_height + channel, TRACK_Y)
    if east_x + part_width > core[2] or north_y + part_height > core[3]:
        sys.exit("top_floorplan: the partitions do not fit the core")
    corners = [(west_x, south_y), (east_x, south_y), (west_x, north_y), (east_x, north_y)]
    partitions = list(zip(settings["partition_order"], settings["partition_orientations"], corners))

    # SRAMs along the south edge: current-block pair at the west end, field rows in the middle
    def srams_of(master):
        found = sorted(name.lstrip("\\") for m, name in instances if m == master)
        if not found:
            sys.exit(f"top_floorplan: no {master} in the netlist")
        return found

    block_master = settings["block_sram_master"]
    field_master = settings["field_sram_master"]
    block_width, sram_height = sizes[block_master]
    field_width, _ = sizes[field_master]
    gap = settings["sram_gap"]
    halo = settings["macro_halo"]
    sram_y = core[1]
    srams = []
    x = core[0]
    for name in srams_of(block_master):
        srams.append((name, block_master, snap(x, TRACK_X), sram_y))
        x += block_width + gap
    block_end = x - gap
    fields = srams_of(field_master)
    pair = len(fields) * field_width + (len(fields) - 1) * gap
    x = max(snap(die_width / 2 - pair / 2, TRACK_X), snap_up(block_end + 2 * halo + gap, TRACK_X))
    for name in fields:
        srams.append((name, field_master, snap(x, TRACK_X), sram_y))
        x += field_width + gap
    field_end = x - gap
    sram_top = sram_y + sram_height

    # Pins
    pitch_y = settings["pin_pitch_tracks"] * TRACK_Y
    pitch_x = settings["pin_pitch_tracks"] * TRACK_X
    pins = []
    west = bits(ports, WEST_PINS)
    low, high = sram_top + halo + 10, strip - 10
    first = snap(spread(west, (low + high) / 2, pitch_y, low, high, "west"), TRACK_Y)
    pins += [(name, "side", 0, round(first + index * pitch_y, 3)) for index, name in enumerate(west)]
    east = bits(ports, EAST_PINS)
    first = snap(spread(east, (low + high) / 2, pitch_y, low, high, "east"), TRACK_Y)
    pins += [(name, "side", die_width, round(first + index * pitch_y, 3)) for index, name in enumerate(east)]
    north = bits(ports, NORTH_PINS)
    first = snap(spread(north, margin + arm / 2, pitch_x, core[0], west_x, "north"), TRACK_X)
    pins += [(name, "edge", round(first + index * pitch_x, 3), die_height) for index, name in enumerate(north)]

    # Test pins on the south edge, in the gaps between the SRAMs, each partition's
    # chain ports at the end nearer its own pins and each top chain's near its band
    west_parts = [index for index, orientation in enumerate(settings["partition_orientations"])
                  if orientation in ("R0", "MX")]
    east_parts = [index for index in range(len(partitions)) if index not in west_parts]

    def chain_bits(port):
        return [f"scan_in[{port}]", f"scan_out[{port}]"]

    def partition_bits(parts):
        return [bit for part in parts for port in range(4 * part, 4 * part + 4) for bit in chain_bits(port)]

    top_chains = settings["scan_chain_ports"]
    block_gap = (srams[0][2] + block_width, srams[1][2])
    field_gap = (block_end, srams[2][2])
    field_east = (field_end, core[2])
    groups = [
        (block_gap, partition_bits(west_parts)),
        (field_gap, ["scan_en", "test_mode"] + chain_bits(top_chains[0])),
        ((field_east[0], field_east[0] + 200), [bit for port in top_chains[1:2] + top_chains[3:]
                                                 for bit in chain_bits(port)]),
        ((east_x + part_width - 200, east_x + part_width), partition_bits(east_parts)
         + chain_bits(top_chains[2])),
    ]
    for (low, high), names in groups:
        first = snap_up(spread(names, (low + high) / 2, pitch_x, low + 2, high - 2, "south"), TRACK_X)
        pins += [(name, "edge", round(first + index * pitch_x, 3), 0) for index, name in enumerate(names)]
    placed = {name for name, *_ in pins}
    missing = [name for name in bits(ports, [port[0] for port in ports]) if name not in placed]
    if missing:
        sys.exit(f"top_floorplan: no side for pins {missing[:5]}")

    with open(args.out, "w") as out:
        out.write("# Written by scripts/top_floorplan.py from the partition abstract and the netlist\n\n")
        out.write(f"# partition {part_width} x {part_height} um, die {die_width} x {die_height} um "
                  f"({die_width / die_height:.2f}:1)\n")
        out.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        out.write(f"set core_area {{{' '.join(str(value) for value in core)}}}\n")
        out.write("set partition_places {\n")
        for name, orientation, (x, y) in partitions:
            out.write(f"    {{{name} {orientation} {x} {y}}}\n")
        out.write("}\n")
        out.write("set sram_places {\n")
        for name, master, x, y in srams:
            out.write(f"    {{{{{name}}} {master} {x} {y}}}\n")
        out.write("}\n\n")
        out.write("proc place_top_pins {side_layer edge_layer} {\n")
        for name, kind, x, y in pins:
            layer = "$side_layer" if kind == "side" else "$edge_layer"
            out.write(f"    place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                      f"-force_to_die_boundary\n")
        out.write("}\n")

    print(f"top_floorplan: partition {part_width} x {part_height} um from its abstract")
    print(f"top_floorplan: die {die_width} x {die_height} um ({die_width / die_height:.2f}:1), "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"top_floorplan: arms {west_x - core[0]:.2f} um (west) and {core[2] - east_x - part_width:.2f} um "
          f"(east) inside the core, channels {east_x - west_x - part_width:.2f} and "
          f"{north_y - south_y - part_height:.2f} um, strip {south_y - core[1]:.2f} um")
    print(f"top_floorplan: {len(pins)} pins, {len(srams)} SRAMs")


if __name__ == "__main__":
    main()
