#!/usr/bin/env python3
"""Holds a placed DEF of the partition to its floorplan and scan targets:
utilization, halo keep-outs, pin sides, bank places, scan chains and layers."""

import argparse
import fnmatch
import math
import re
import sys

from flow_settings import read_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

UTILIZATION_TOLERANCE = 0.03
EXCLUDED_MASTERS = ("sg13g2_fill_*", "sg13g2_decap_*")
PASS_THROUGH = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*")
CLOCK_PASS = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_slgcp_*", "sg13g2_lgcp_*")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_lef(paths):
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, classes, directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {section} section")
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("check_floorplan: the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    row_height = min(y2 - y1 for y1, y2 in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    design["core"] = [min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
                      max(r[0] + r[2] * r[3] for r in rows) / scale,
                      (max(r[1] for r in rows) + row_height) / scale]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        # Connections come before the first option; a routed net's wires follow
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+ ", item, maxsplit=1)[0])
    design["nets"] = nets
    design["routing_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text.split("\nNETS ")[-1]))

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for x1, y1, x2, y2 in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         match.group(1)):
            blockages.append([int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale])
    design["blockages"] = blockages
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes, directions = read_lef(args.lef)
    design = read_def(args.def_path)
    components = design["components"]
    failures = []
    die, rows = design["die"], design["core"]

    # The core is the die less the margin, on the site and row grid, as the
    # floorplan draws it. Rows stop under banks that fill the core's width, so
    # their extent only has to lie inside it.
    margin_x = math.ceil(settings["core_margin"] / SITE_WIDTH - 1e-9) * SITE_WIDTH
    margin_y = math.ceil(settings["core_margin"] / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x,
            die[1] + margin_y + math.floor((die[3] - die[1] - 2 * margin_y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT]
    if (rows[0] < core[0] - 1e-3 or rows[1] < core[1] - 1e-3 or rows[2] > core[2] + 1e-3
            or rows[3] > core[3] + 1e-3):
        failures.append(f"rows from ({rows[0]:.2f}, {rows[1]:.2f}) to ({rows[2]:.2f}, {rows[3]:.2f}) "
                        f"leave the core from ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})")

    # Utilization: cells without fill and decap, plus macros, over the core
    used = 0.0
    for name, component in components.items():
        master = component["master"]
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        if any(fnmatch.fnmatch(master, pattern) for pattern in EXCLUDED_MASTERS):
            continue
        used += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    target = settings["target_utilization"]
    print(f"utilization {100 * utilization:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
          f"(target {100 * target:.0f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% is not within 3 points of {100 * target:.0f}%")

    # Banks: R0 along the north edge, each inside a keep-out
    banks = {name: component for name, component in components.items()
             if classes.get(component["master"]) == "BLOCK"}
    if len(banks) != len(settings["macro_order"]):
        failures.append(f"{len(banks)} macros, the plan has {len(settings['macro_order'])}")
    halo = settings["macro_halo"]
    for name, bank in sorted(banks.items()):
        width, height = sizes[bank["master"]]
        if bank["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        x, y = bank["place"]
        if bank["orient"] != "N":
            failures.append(f"{name} is oriented {bank['orient']}, not R0 (N)")
        if core[3] - (y + height) > 1.0 or y + height > core[3] + 1e-6:
            failures.append(f"{name} top edge at {y + height:.2f} is not on the north core edge {core[3]:.2f}")
        keepout = [x - halo, y - halo, x + width + halo, min(y + height + halo, core[3])]
        if not any(b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and b[2] >= keepout[2] - 1e-3
                   and b[3] >= keepout[3] - 1e-3 for b in design["blockages"]):
            failures.append(f"{name} has no {halo} um placement keep-out around it")
        print(f"bank {name} at ({x:.2f}, {y:.2f}) {bank['orient']}")

    # Pins: west edge, southern half, supply pins aside
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    middle = (die[1] + die[3]) / 2
    for name, pin in sorted(signal_pins.items()):
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        if x - die[0] > 1.0:
            failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the west edge")
        if y > middle:
            failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not in the southern half")
    if "clk" not in signal_pins:
        failures.append("no clk pin")
    print(f"{len(signal_pins)} signal pins checked against the west edge, southern half")

    # Layers: signals up to the plan's top layer, supply pins on their own layer
    top = LAYER_ORDER.index(settings["max_signal_layer"])
    for name, pin in signal_pins.items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top:
            failures.append(f"pin {name} is on {pin['layer']}, above {settings['max_signal_layer']}")
    for layer in design["routing_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            failures.append(f"signal wires on {layer}, above {settings['max_signal_layer']}")
    if settings["signal_layers"].split("-")[-1] != settings["max_signal_layer"]:
        failures.append(f"routing layers {settings['signal_layers']} end above {settings['max_signal_layer']}")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_layers != {settings["supply_pin_layer"]}:
        failures.append(f"supply pins on {sorted(supply_layers)}, not {settings['supply_pin_layer']}")

    # Scan chains
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                key = ("PIN", pin)
                direction = "OUTPUT" if signal_pins.get(pin, {}) and pin.startswith("scan_out") else None
            else:
                master = components[instance]["master"]
                key = (instance, pin)
                direction = directions.get((master, pin))
            if instance == "PIN":
                port_is_input = not pin.startswith(("scan_out", "score_", "bist_done", "bist_fail"))
                (drivers if port_is_input else loads).setdefault(net, []).append(key)
            elif direction == "OUTPUT":
                drivers.setdefault(net, []).append(key)
            else:
                loads.setdefault(net, []).append(key)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def follow(net, wanted):
        """Loads of a net that match wanted, through plain buffers."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append((instance, pin))
                continue
            master = components[instance]["master"]
            # A chain reaches its port through the scan-out gate's data input
            scan_out_gate = instance.startswith("scan_out_gate_") and pin == "A"
            if scan_out_gate or any(fnmatch.fnmatch(master, pattern) for pattern in PASS_THROUGH):
                output = [p for (m, p), d in directions.items() if m == master and d == "OUTPUT"]
                found.extend(follow(net_of.get((instance, output[0])), wanted) if output else [])
            elif pin == wanted:
                found.append((instance, pin))
        return found

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = drivers.get(net, [])
            if not source:
                return None
            owner, pin = source[0]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if not any(fnmatch.fnmatch(master, pattern) for pattern in CLOCK_PASS):
                return f"{owner}/{pin}"
            net = net_of.get((owner, "CLK" if (master, "CLK") in directions else "A"))
        return None

    chains = settings["scan_chains"]
    stitched = 0
    for index in range(chains):
        start = f"scan_in[{index}]"
        if start not in design["pins"]:
            failures.append(f"no port {start}")
            continue
        net = net_of.get(("PIN", start))
        length, clocks, last = 0, set(), None
        seen = set()
        while True:
            hops = [hop for hop in follow(net, "SCD") if hop[0] != "PIN" or hop[1].startswith("scan_out")]
            ends = [hop for hop in hops if hop[0] == "PIN"]
            flops = [hop for hop in hops if hop[0] != "PIN"]
            if ends and not flops:
                if ends[0][1] != f"scan_out[{index}]":
                    failures.append(f"chain {index} ends at {ends[0][1]}")
                break
            if len(flops) != 1:
                failures.append(f"chain {index} has {len(flops)} scan inputs after {length} flops")
                break
            last = flops[0][0]
            if last in seen:
                failures.append(f"chain {index} loops at {last}")
                break
            seen.add(last)
            length += 1
            clocks.add(clock_root(last))
            net = net_of.get((last, "Q"))
        if len(clocks) > 1:
            failures.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        if last and fnmatch.fnmatch(last.replace("\\", ""), settings["synchronizer_first_stage"]):
            failures.append(f"chain {index} ends on the synchronizer stage {last}")
        stitched += length
        print(f"chain {index}: {length} flops on {sorted(map(str, clocks))}")
    scan_flops = sum(1 for component in components.values() if (component["master"], "SCD") in directions)
    if scan_flops == 0 or stitched != scan_flops:
        failures.append(f"{stitched} of {scan_flops} scan flops are on the chains")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
