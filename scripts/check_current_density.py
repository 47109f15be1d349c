#!/usr/bin/env python3
"""Supply current density of a sign-off run's grid against the technology LEF's DC limits."""

import argparse
import csv
import re
import sys
from pathlib import Path

SHARE = 0.70
WORKLOAD_MARGIN = 1.25
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tech(path):
    """Routing and cut layers in order, with DCCURRENTDENSITY (mA per um, or per cut)."""
    order, kinds, limits = [], {}, {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE":
                kinds[layer] = words[1].rstrip(";")
                if kinds[layer] in ("ROUTING", "CUT"):
                    order.append(layer)
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    fail(f"{path}: DCCURRENTDENSITY of {layer} is not a single average figure: {' '.join(words)}")
                limits[layer] = float(words[2].rstrip(";"))
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return order, kinds, limits


def read_supply_net(path, net):
    """Wires (layer, x1, y1, x2, y2 as a rectangle, width) and vias (x, y, name) of one special net, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    specials = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not specials:
        fail(f"{path} has no units or no SPECIALNETS section")
    scale = float(units.group(1))
    body = None
    for item in re.split(r";\s*\n", specials.group(1)):
        words = item.split()
        if len(words) > 1 and words[0] == "-" and words[1] == net:
            body = item
    if body is None:
        fail(f"{path} has no special net {net}")

    definitions = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias_section:
        for item in re.split(r";\s*\n", vias_section.group(1)):
            name = re.match(r"\s*- (\S+)", item)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
            if name and layers and rowcol:
                definitions[name.group(1)] = (layers.group(1), layers.group(2), layers.group(3),
                                              int(rowcol.group(1)) * int(rowcol.group(2)))
            elif name:
                rects = re.findall(r"\+ RECT (\S+)", item)
                definitions[name.group(1)] = (None, None, None, rects)

    wires, vias = [], []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        head = re.match(r"\s*(\S+) (\d+)", segment)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        via = re.search(r"\)\s+(\w+)\s*$", segment.split("+ SHAPE")[-1].strip()) if points else None
        if not head or not points:
            continue
        layer, width = head.group(1), int(head.group(2)) / scale
        coordinates = []
        for x, y in points:
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        if via and len(coordinates) == 1:
            vias.append((coordinates[0][0], coordinates[0][1], via.group(1)))
            continue
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            half = width / 2
            if y1 == y2:
                wires.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half, width))
            elif x1 == x2:
                wires.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2), width))
            else:
                fail(f"{net} has a diagonal wire on {layer}")
    for rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        layer, *box = rect
        x1, y1, x2, y2 = (int(value) / scale for value in box)
        wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), None))
    pin_names = set(re.findall(r"\( \* (\S+) \)", body.split("+ ROUTED")[0]))
    return wires, vias, definitions, pin_names


def read_tech_vias(path):
    """Cut count of each fixed via in the technology LEF."""
    cuts = {}
    via, layer = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                cuts[via] = {}
            elif via and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif via and layer and words[0] == "RECT":
                cuts[via][layer] = cuts[via].get(layer, 0) + 1
            elif via and words[:2] == ["END", via]:
                via = None
    return cuts


def read_macro_supply_pins(paths):
    """Supply pin rectangles of each macro, by pin name, and the macro's size."""
    pins, sizes = {}, {}
    macro = pin = layer = None
    supply = False
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, supply, layer = words[1], False, None
                elif macro and pin and words[0] == "USE":
                    supply = words[1].rstrip(";") in ("POWER", "GROUND")
                elif macro and pin and supply and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif macro and pin and supply and layer and words[0] == "RECT":
                    box = [float(value) for value in words[1:5]]
                    pins.setdefault(macro, {}).setdefault(pin, []).append((layer, *box))
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, sizes


def place_box(box, origin, orient, size):
    """A macro's rectangle in the die, for the DEF orientations without rotation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"macro orientation {orient} is not handled")
    return origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2


def macro_pin_wires(path, net, pin_names, pins, sizes):
    """Supply pins of the placed macros on a net, as wires of unknown width."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    wires = []
    for item in re.split(r";\s*\n", section.group(1) if section else ""):
        words = item.split()
        if len(words) < 3 or words[2] not in pins:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        for pin, shapes in pins[words[2]].items():
            if pin not in pin_names:
                continue
            for layer, *box in shapes:
                wires.append((layer, *place_box(box, origin, place.group(3), sizes[words[2]]), None))
    return wires


BUCKET_UM = 50.0


def bucket_index(wires):
    index = {}
    for wire in wires:
        layer, left, bottom, right, top, _width = wire
        for i in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
            for j in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
                index.setdefault((layer, i, j), []).append(wire)
    return index


def inside(box, x, y):
    _layer, left, bottom, right, top, _width = box
    return left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top + 1e-3


def piece_width(buckets, layer, x1, y1, x2, y2):
    """Width of a wire piece: that of the widest wire along it. The solver also
    links nodes inside a cell's supply pin across its shapes, even diagonally;
    such a piece gets the narrowest of the shapes at its two ends."""
    nearby = buckets.get((layer, int(x1 // BUCKET_UM), int(y1 // BUCKET_UM)), [])
    horizontal = abs(y1 - y2) < 1e-6
    vertical = abs(x1 - x2) < 1e-6
    width = None
    if horizontal or vertical:
        for box in nearby:
            if not (inside(box, x1, y1) and inside(box, x2, y2)):
                continue
            _layer, left, bottom, right, top, _width = box
            along, across = (right - left, top - bottom) if horizontal else (top - bottom, right - left)
            if along + 1e-6 >= across:
                width = across if width is None else max(width, across)
    if width is not None:
        return width
    ends = []
    for x, y in ((x1, y1), (x2, y2)):
        boxes = [box for box in nearby + buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
                 if inside(box, x, y)]
        if not boxes:
            return None
        ends.append(max(min(box[3] - box[1], box[4] - box[2]) for box in boxes))
    return min(ends)


def nearest_via(via_buckets, layer, x1, y1, x2, y2):
    """The via of the cut layer nearest the middle of a piece, within a micron of the box of its ends."""
    middle = ((x1 + x2) / 2, (y1 + y2) / 2)
    found, distance = None, None
    for i in range(int((min(x1, x2) - 1) // BUCKET_UM), int((max(x1, x2) + 1) // BUCKET_UM) + 1):
        for j in range(int((min(y1, y2) - 1) // BUCKET_UM), int((max(y1, y2) + 1) // BUCKET_UM) + 1):
            for x, y in via_buckets.get((layer, i, j), []):
                if not (min(x1, x2) - 1 <= x <= max(x1, x2) + 1 and min(y1, y2) - 1 <= y <= max(y1, y2) + 1):
                    continue
                gap = (x - middle[0]) ** 2 + (y - middle[1]) ** 2
                if distance is None or gap < distance:
                    found, distance = (x, y), gap
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, which holds ir/NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[],
                        help="LEFs of the cells and macros in the DEF, whose supply pins carry current too")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.def_path, args.tech_lef] + args.lef if not Path(path).is_file()]
    if missing:
        fail(f"{args.level}: missing {', '.join(missing)}")
    order, kinds, limits = read_tech(args.tech_lef)
    macro_pins, macro_sizes = read_macro_supply_pins(args.lef)
    tech_vias = read_tech_vias(args.tech_lef)
    cut_between = {}
    routing = [layer for layer in order if kinds[layer] == "ROUTING"]
    for index, layer in enumerate(order):
        if kinds[layer] == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = layer

    worst = {}
    failures = []
    for net in args.nets:
        path = Path(args.run) / "ir" / f"{net}.current.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        wires, vias, definitions, pin_names = read_supply_net(args.def_path, net)
        if not wires:
            fail(f"{net} has no wires in {args.def_path}")
        wires += macro_pin_wires(args.def_path, net, pin_names, macro_pins, macro_sizes)

        # Wires and macro pins in buckets, and vias by place, for the lookups below
        buckets = bucket_index(wires)
        via_cuts = {}
        for x, y, name in vias:
            if name in definitions and definitions[name][0] is not None:
                bottom, cut, top, count = definitions[name]
            elif name in tech_vias:
                layers = tech_vias[name]
                cut = next((layer for layer in layers if kinds.get(layer) == "CUT"), None)
                count = layers.get(cut, 0)
            else:
                fail(f"via {name} of {net} is defined neither in the DEF nor in the technology LEF")
            key = (cut, round(x, 3), round(y, 3))
            via_cuts[key] = via_cuts.get(key, 0) + count
        via_buckets = {}
        for cut, x, y in via_cuts:
            via_buckets.setdefault((cut, int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((x, y))
        via_current = {}

        rows = unmatched = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = [name.strip() for name in next(reader, [])]
            if header != COLUMNS:
                fail(f"{path} has the columns {header}, not {COLUMNS}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    fail(f"{path}:{line} has {len(row)} fields")
                try:
                    first, second = row[0], row[3]
                    x1, y1, x2, y2 = (float(row[i]) for i in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                except ValueError:
                    fail(f"{path}:{line} is not numeric: {row}")
                if first not in limits or second not in limits:
                    fail(f"{path}:{line} names a layer with no DCCURRENTDENSITY in the technology LEF: {row}")
                rows += 1
                milliamperes = 1e3 * amperes

                if first == second:
                    width = piece_width(buckets, first, x1, y1, x2, y2)
                    if width is None or width <= 0:
                        unmatched += 1
                        failures.append(f"{net} {first} piece ({x1}, {y1}) to ({x2}, {y2}) lies on no wire of "
                                        f"the DEF, so its width is unknown")
                        continue
                    layer, density, unit = first, milliamperes / width, "mA/um"
                else:
                    # A via joins the nearest nodes of its two layers, so its centre lies
                    # between the ends of the piece; its current is summed over all its pieces
                    pair = tuple(sorted((first, second), key=routing.index))
                    layer = cut_between.get(pair)
                    via = nearest_via(via_buckets, layer, x1, y1, x2, y2)
                    if via is None:
                        unmatched += 1
                        failures.append(f"{net} via {first}-{second} at ({x1}, {y1}) is not in the DEF")
                        continue
                    via_current[(layer, *via)] = via_current.get((layer, *via), 0.0) + milliamperes
                    continue
                ratio = density / (SHARE * limits[layer])
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, unit, net, x1, y1)
        for (layer, x, y), milliamperes in via_current.items():
            density = milliamperes / via_cuts[(layer, x, y)]
            ratio = density / (SHARE * limits[layer])
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, "mA/cut", net, x, y)
        if rows == 0:
            fail(f"{path} holds no pieces")
        print(f"{args.level} {net}: {rows} pieces read, {unmatched} not found in the DEF")

    # Worst piece on each layer, at the workload's power and at 1.25 times it
    print(f"{'layer':<10} {'limit':>10} {'70% of it':>10} {'worst':>10} {'ratio':>7} {'at 1.25x':>8}  where")
    for layer in order:
        if layer not in worst:
            continue
        ratio, density, unit, net, x, y = worst[layer]
        print(f"{layer:<10} {limits[layer]:>10.3f} {SHARE * limits[layer]:>10.3f} {density:>10.4f} "
              f"{ratio:>7.3f} {WORKLOAD_MARGIN * ratio:>8.3f}  {net} ({x:.2f}, {y:.2f}) {unit}")
        if ratio > 1.0:
            failures.append(f"{layer} carries {density:.4f} {unit} at {net} ({x:.2f}, {y:.2f}), "
                            f"{ratio:.2f} times 70% of its limit of {limits[layer]} {unit}")
    if not worst:
        failures.append("no piece was judged")

    for failure in failures[:20]:
        print(f"FAIL {args.level} {failure}")
    if len(failures) > 20:
        print(f"FAIL {args.level} and {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print(f"{args.level} current density within 70% of the DC limits on every layer")


if __name__ == "__main__":
    main()
