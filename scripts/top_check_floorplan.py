#!/usr/bin/env python3
"""Holds a placed DEF of the top to its floorplan and scan targets: outline,
arms, channels, partition and SRAM places, keep-outs, pin sides, layers and
chains, and where the settings ask, SRAM capture registers at their pins."""

import argparse
import fnmatch
import re
import sys

from check_floorplan import LAYER_ORDER, read_def, read_lef, statements
from flow_settings import read_settings

# DEF names of the orientations
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
PASS_THROUGH = ("sg13g2_buf_*", "sg13g2_dlygate*")
CLOCK_PASS = ("sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_slgcp_*")
RATIO_RANGE = (1.9, 2.3)
WEST_PINS = ("pix_*", "ref_*", "clk", "rst_n", "por_n")
EAST_PINS = ("vec_*",)
NORTH_PINS = ("ring_*",)
SOUTH_PINS = ("scan_*", "test_mode")


def pin_centres(paths, masters):
    """Centre of each pin's first rectangle, in the LEF's own coordinates, for the given masters."""
    centres = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = (words[1] if words[1] in masters else None), None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in centres:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    centres[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return centres


def placed_point(point, size, place, orient):
    """A point of a cell's LEF coordinates where the cell is placed with the DEF orientation."""
    (px, py), (w, h), (x, y) = point, size, place
    transforms = {"N": (px, py), "FS": (px, h - py), "S": (w - px, h - py), "FN": (w - px, py)}
    if orient not in transforms:
        return None
    dx, dy = transforms[orient]
    return x + dx, y + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes, directions = read_lef(args.lef)
    design = read_def(args.def_path)
    with open(args.def_path) as handle:
        output_ports = {item.split()[1] for item in statements(handle.read(), "PINS")
                   if re.search(r"\+ DIRECTION OUTPUT", item)}
    components = design["components"]
    die, core = design["die"], design["core"]
    failures = []

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    print(f"die {width:.2f} x {height:.2f} um ({ratio:.2f}:1), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    ratio_range = tuple(float(value) for value in settings["ratio_range"]) if "ratio_range" in settings else RATIO_RANGE
    if not ratio_range[0] <= ratio <= ratio_range[1]:
        failures.append(f"outline ratio {ratio:.2f} is outside {ratio_range}")

    # Partitions: orientation, arms, channels, strip and keep-outs
    def box(name):
        component = components[name]
        w, h = sizes[component["master"]]
        x, y = component["place"]
        return [x, y, x + w, y + h]

    def covered(area):
        return any(b[0] <= area[0] + 1e-3 and b[1] <= area[1] + 1e-3 and b[2] >= area[2] - 1e-3
                   and b[3] >= area[3] - 1e-3 for b in design["blockages"])

    halo = settings["macro_halo"]
    boxes = {}
    for name, orientation in zip(settings["partition_order"], settings["partition_orientations"]):
        component = components.get(name)
        if component is None or component["place"] is None:
            failures.append(f"partition {name} is missing or not placed")
            continue
        if component["master"] != settings["partition_master"]:
            failures.append(f"{name} is a {component['master']}")
        if component["orient"] != ORIENTATIONS[orientation]:
            failures.append(f"{name} is oriented {component['orient']}, not {orientation}")
        boxes[name] = box(name)
        if not covered([boxes[name][0] - halo, boxes[name][1] - halo, boxes[name][2] + halo, boxes[name][3] + halo]):
            failures.append(f"{name} has no {halo} um placement keep-out around it")
        print(f"partition {name} {component['orient']} at ({boxes[name][0]:.2f}, {boxes[name][1]:.2f})")
    if len(boxes) == 4:
        south_west, south_east, north_west, north_east = (boxes[name] for name in settings["partition_order"])
        arms = (south_west[0] - die[0], north_west[0] - die[0], die[2] - south_east[2], die[2] - north_east[2])
        channels = (south_east[0] - south_west[2], north_east[0] - north_west[2],
                    north_west[1] - south_west[3], north_east[1] - south_east[3])
        strip = min(south_west[1], south_east[1]) - die[1]
        print(f"arms {min(arms):.2f} um at least, channels {max(channels):.2f} um at most, strip {strip:.2f} um")
        if min(arms) < settings["arm_width"]:
            failures.append(f"an arm is {min(arms):.2f} um wide, under {settings['arm_width']}")
        if max(channels) > settings["channel_width"] + 1e-6 or min(channels) < 0:
            failures.append(f"channels of {min(channels):.2f} to {max(channels):.2f} um, not within 0 to "
                            f"{settings['channel_width']}")
        if abs(strip - settings["strip_height"]) > 10:
            failures.append(f"south strip is {strip:.2f} um, not {settings['strip_height']}")

    # SRAMs: south edge, pins up, current-block pair west of the field rows
    srams = {name: component for name, component in components.items()
             if classes.get(component["master"]) == "BLOCK" and name not in boxes}
    if len(srams) != len(settings["block_srams"]) + len(settings["field_srams"]):
        failures.append(f"{len(srams)} SRAMs in the top")
    for name, component in sorted(srams.items()):
        if component["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        sram = box(name)
        if component["orient"] != ORIENTATIONS[settings["sram_orientation"]]:
            failures.append(f"{name} is oriented {component['orient']}, not {settings['sram_orientation']}")
        if sram[1] - core[1] > 1.0:
            failures.append(f"{name} bottom edge at {sram[1]:.2f} is not on the south core edge")
        if not covered([sram[0] - halo, sram[1] - halo, sram[2] + halo, sram[3] + halo]):
            failures.append(f"{name} has no {halo} um placement keep-out around it")
    block_east = max((box(n)[2] for n, c in srams.items() if c["master"] == settings["block_sram_master"]),
                     default=None)
    field_west = min((box(n)[0] for n, c in srams.items() if c["master"] == settings["field_sram_master"]),
                     default=None)
    if block_east is None or field_west is None or block_east > field_west:
        failures.append("the current-block SRAMs are not west of the field rows")
    for name, component in srams.items():
        if component["master"] == settings["field_sram_master"]:
            middle = (box(name)[0] + box(name)[2]) / 2
            if not die[0] + width / 3 <= middle <= die[0] + 2 * width / 3:
                failures.append(f"field row {name} is not in the middle third of the die")

    # Pins by edge
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = (("west", WEST_PINS, lambda x, y: x - die[0]), ("east", EAST_PINS, lambda x, y: die[2] - x),
             ("north", NORTH_PINS, lambda x, y: die[3] - y), ("south", SOUTH_PINS, lambda x, y: y - die[1]))
    for name, pin in sorted(signal_pins.items()):
        base = name.split("[")[0]
        edge = [item for item in edges if any(fnmatch.fnmatch(base, pattern) for pattern in item[1])]
        if not edge:
            failures.append(f"pin {name} has no edge in the plan")
            continue
        side, _patterns, distance = edge[0]
        if pin["place"] is None or distance(*pin["place"]) > 1.0:
            failures.append(f"pin {name} is not on the {side} edge")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(settings["max_signal_layer"]):
            failures.append(f"pin {name} is on {pin['layer']}")
    fetch = [pin["place"][1] for name, pin in signal_pins.items() if name.startswith("ref_") and pin["place"]]
    if "clk" in signal_pins and fetch:
        gap = min(abs(signal_pins["clk"]["place"][1] - y) for y in fetch)
        if gap > 2.0:
            failures.append(f"clk is {gap:.2f} um from the fetch port")
    if boxes:
        west_arm = min(b[0] for b in boxes.values())
        for name, pin in signal_pins.items():
            if name.startswith("ring_") and pin["place"] and pin["place"][0] > west_arm:
                failures.append(f"ring pin {name} is not at the west corner")
    print(f"{len(signal_pins)} signal pins checked against their edges")

    # Layers
    top = LAYER_ORDER.index(settings["max_signal_layer"])
    for layer in design["routing_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            failures.append(f"signal wires on {layer}, above {settings['max_signal_layer']}")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_layers != {"TopMetal2"}:
        failures.append(f"supply pins on {sorted(supply_layers)}, not TopMetal2")

    # Connectivity
    net_of, loads, drivers = {}, {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                is_driver = pin in signal_pins and pin not in output_ports
            else:
                is_driver = directions.get((components[instance]["master"], pin)) == "OUTPUT"
            (drivers if is_driver else loads).setdefault(net, []).append((instance, pin))

    def output_of(master):
        return [p for (m, p), d in directions.items() if m == master and d == "OUTPUT"]

    def follow(net, wanted, inverted=False, depth=0):
        """Loads of a net, through buffers and inverters, that are ports, partition pins or the
        wanted flop pin, with even inversion."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN" or instance in boxes or pin == wanted:
                if not inverted:
                    found.append((instance, pin))
                continue
            master = components[instance]["master"]
            # A top chain reaches its port through the scan-out gate's data input
            through = any(fnmatch.fnmatch(master, pattern) for pattern in PASS_THROUGH) or (
                instance.startswith("scan_out_gate_") and pin == "A")
            inverter = fnmatch.fnmatch(master, "sg13g2_inv_*")
            if (through or inverter) and depth < 64:
                outputs = output_of(master)
                if outputs:
                    found.extend(follow(net_of.get((instance, outputs[0])), wanted, inverted != inverter,
                                        depth + 1))
        return found

    def source_of(net):
        """Driver of a net, back through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            source = drivers.get(net, [])
            if not source:
                return None
            owner, pin = source[0]
            if owner != "PIN":
                master = components[owner]["master"]
                inverter = fnmatch.fnmatch(master, "sg13g2_inv_*")
                if inverter or any(fnmatch.fnmatch(master, pattern) for pattern in PASS_THROUGH):
                    inverted = inverted != inverter
                    net = net_of.get((owner, "A"))
                    continue
            return None if inverted else source[0]
        return None

    def clock_root(instance):
        """Clock port of a flop, back through buffers, clock gates and inverters, which the tree
        builder may use in pairs; an odd count names the port as inverted."""
        net = net_of.get((instance, "CLK"))
        inverted = False
        for _ in range(64):
            source = drivers.get(net, [])
            if not source:
                return None
            owner, pin = source[0]
            if owner == "PIN":
                return f"{pin} inverted" if inverted else pin
            master = components[owner]["master"]
            inverter = fnmatch.fnmatch(master, "sg13g2_inv_*")
            if not inverter and not any(fnmatch.fnmatch(master, pattern) for pattern in CLOCK_PASS):
                return f"{owner}/{pin}"
            inverted = inverted != inverter
            net = net_of.get((owner, "CLK" if (master, "CLK") in directions else "A"))
        return None

    def capture_source(register, macro, pins, depth):
        """The macro pin that reaches a register's D input, directly or through at most depth
        gates, such as a load enable's mux."""
        nets = [net_of.get((register, "D"))]
        for _ in range(depth + 1):
            inputs = []
            for net in nets:
                for owner, pin in drivers.get(net, []):
                    if owner == macro and pin in pins:
                        return pin
                    if owner == "PIN" or owner in boxes or classes.get(components[owner]["master"]) == "BLOCK":
                        continue
                    master = components[owner]["master"]
                    if (master, "CLK") in directions:
                        continue
                    inputs += [net_of.get((owner, p)) for (m, p), d in directions.items()
                               if m == master and d == "INPUT"]
            nets = [net for net in inputs if net is not None]
        return None

    # SRAM capture registers, where the settings hold them at their macros' pins:
    # each macro with its read pins on its north edge, facing the strip, and
    # each register fed from one of them within capture_distance of that pin
    if "capture_macros" in settings:
        macro_names = settings["capture_macros"]
        patterns = settings["capture_registers"]
        macro_names = [macro_names] if isinstance(macro_names, str) else macro_names
        patterns = [patterns] if isinstance(patterns, str) else patterns
        reach = float(settings["capture_distance"])
        masters = {components[name]["master"] for name in macro_names if name in components}
        centres = pin_centres(args.lef, masters)
        for macro_name, pattern in zip(macro_names, patterns):
            macro = components.get(macro_name)
            if macro is None or macro["place"] is None:
                failures.append(f"capture macro {macro_name} is missing or not placed")
                continue
            size = sizes[macro["master"]]
            read_pins = {pin: centre for (master, pin), centre in centres.items()
                         if master == macro["master"] and pin.startswith(settings["capture_pin"])}
            if not read_pins:
                failures.append(f"{macro['master']} has no {settings['capture_pin']} pins in the LEF files")
                continue
            placed = {pin: placed_point(centre, size, macro["place"], macro["orient"])
                      for pin, centre in read_pins.items()}
            if None in placed.values():
                failures.append(f"field row {macro_name} is oriented {macro['orient']}")
                continue
            mean_y = sum(y for _, y in placed.values()) / len(placed)
            top = macro["place"][1] + size[1]
            if abs(mean_y - top) > 1.0:
                failures.append(f"field row {macro_name} has its pins down, {top - mean_y:.2f} um below its "
                                f"north edge")
            registers = [name for name in components
                         if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if not registers:
                failures.append(f"no capture register matches {pattern}")
            worst = 0.0
            for register in registers:
                source = capture_source(register, macro_name, set(placed), int(settings["capture_depth"]))
                if source is None:
                    failures.append(f"no {settings['capture_pin']} pin of {macro_name} reaches capture register "
                                    f"{register} within {settings['capture_depth']} gates")
                    continue
                component = components[register]
                if component["place"] is None:
                    failures.append(f"capture register {register} is not placed")
                    continue
                w, h = sizes[component["master"]]
                x, y = component["place"][0] + w / 2, component["place"][1] + h / 2
                pin_x, pin_y = placed[source]
                distance = abs(x - pin_x) + abs(y - pin_y)
                worst = max(worst, distance)
                if distance > reach:
                    failures.append(f"capture register {register} is {distance:.1f} um from its pin "
                                    f"{macro_name}/{source}, over {reach}")
            print(f"{macro_name}: {len(registers)} capture registers, the farthest {worst:.1f} um from its pin")

    # Top chains: one clock each, never ending on a synchronizer's first stage
    stitched = 0
    for port, clock in zip(settings["scan_chain_ports"], settings["scan_chain_clocks"]):
        start = f"scan_in[{port}]"
        net = net_of.get(("PIN", start))
        length, clocks, last, seen = 0, set(), None, set()
        while net is not None:
            hops = follow(net, "SCD")
            flops = [hop for hop in hops if hop[0] not in ("PIN",) and hop[0] not in boxes]
            ends = [hop for hop in hops if hop[0] == "PIN"]
            if ends and not flops:
                # The last flop can also drive a functional output
                if ("PIN", f"scan_out[{port}]") not in ends:
                    failures.append(f"chain {port} ends at {', '.join(pin for _, pin in ends)}")
                break
            if len(flops) != 1:
                failures.append(f"chain {port} has {len(flops)} scan inputs after {length} flops")
                break
            last = flops[0][0]
            if last in seen:
                failures.append(f"chain {port} loops at {last}")
                break
            seen.add(last)
            length += 1
            clocks.add(clock_root(last))
            net = net_of.get((last, "Q"))
        if net is None:
            failures.append(f"chain {port} is not connected after {length} flops")
        # The port must stay low outside shift: its driver is an AND with scan_en
        gate, _ = source_of(net_of.get(("PIN", f"scan_out[{port}]"))) or (None, None)
        if gate is None or gate == "PIN" or not gate.startswith("scan_out_gate_") \
                or components[gate]["master"] != settings["scan_out_gate"]:
            failures.append(f"scan_out[{port}] is driven by {gate}, not a scan-out gate")
        elif source_of(net_of.get((gate, "B"))) != ("PIN", "scan_en"):
            failures.append(f"{gate} is not enabled by scan_en")
        if clocks != {clock}:
            failures.append(f"chain {port} is clocked by {sorted(map(str, clocks))}, not {clock}")
        if last and fnmatch.fnmatch(last.replace("\\", ""), settings["synchronizer_first_stage"]):
            failures.append(f"chain {port} ends on the synchronizer stage {last}")
        stitched += length
        print(f"chain {port}: {length} flops on {sorted(map(str, clocks))}")
    scan_flops = sum(1 for component in components.values() if (component["master"], "SCD") in directions)
    if scan_flops == 0 or stitched != scan_flops:
        failures.append(f"{stitched} of {scan_flops} scan flops are on the top's chains")

    # Partition chains: ports 4p to 4p+3 reach partition p's own scan ports
    for index, name in enumerate(settings["partition_order"]):
        for chain in range(4):
            port = 4 * index + chain
            reached = follow(net_of.get(("PIN", f"scan_in[{port}]")), None)
            if (name, f"scan_in[{chain}]") not in reached:
                failures.append(f"scan_in[{port}] does not reach {name}/scan_in[{chain}]")
            reached = follow(net_of.get((name, f"scan_out[{chain}]")), None)
            if ("PIN", f"scan_out[{port}]") not in reached:
                failures.append(f"{name}/scan_out[{chain}] does not reach scan_out[{port}]")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
