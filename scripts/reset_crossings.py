#!/usr/bin/env python3
"""Reset-domain crossings of a top, from its RTL through Yosys, against a file of accepted ones."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

KIT = "ihp-sg13g2/libs.ref"
CELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = "sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
YOSYS_SECONDS = 900

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
IGNORED = {"$scopeinfo", "$check", "$assert", "$assume", "$cover", "$print"}
BITWISE_UNARY = {"$not", "$pos", "$buf"}
BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor"}
CLOCK_GATE = "sg13g2_slgcp_1"
KIT_MUX = "sg13g2_mux2_1"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# Elaboration
def elaborate(design, work, threads):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the kit's Liberty cannot be read")
    liberty = [os.path.join(kit, KIT, CELL_LIBERTY)]
    partitions = []
    for name in design.get("macros", []):
        path = os.path.join(kit, KIT, MACRO_LIBERTY.format(name))
        if os.path.isfile(path):
            liberty.append(path)
        else:
            partitions.append(name)
    for path in liberty + design["files"]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    script = os.path.join(work, "elaborate.ys")
    log = os.path.join(work, "yosys.log")
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines.append(f"read_slang --threads {threads} --keep-hierarchy --ignore-assertions "
                 f"--top {design['top']} {includes} {' '.join(design['files'])}")
    for name in partitions:
        lines.append(f"blackbox {name}$*")
    lines += [f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean",
              f"write_json {netlist}"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True,
                                text=True, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_SECONDS} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if "error" in line.lower()]
        lines = lines or (result.stderr or result.stdout).strip().splitlines()
        fail(f"yosys failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(lines[-15:]))
    with open(log) as handle:
        warnings = [line.strip() for line in handle if line.startswith("Warning:")]
    if warnings:
        fail(f"yosys warned, see {log}:\n  " + "\n  ".join(warnings[:10]))
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if design["top"] not in modules:
        fail(f"no module {design['top']} in the elaborated netlist")
    top = modules[design["top"]]
    for name in partitions:
        if not any(cell["type"].split("$")[0] == name for cell in top["cells"].values()):
            fail(f"macro {name} has no Liberty view and no instance in the top")
    return top


# Netlist model
class Netlist:
    def __init__(self, module, rules):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.boxes = {}
        self.scopes = {}

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)
            if cell["type"] == "$scopeinfo":
                scope = cell["attributes"]["hdlname"].replace(" ", ".")
                self.scopes[scope] = cell["attributes"].get("module", "").split("$")[0]

        self.widths = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.widths[name] = len(net["bits"])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if upto else position)
                    self.names.setdefault(bit, []).append((name, index, width))

        for name, cell in self.cells.items():
            kind = cell["type"].split("$")[0] if not cell["type"].startswith("$") else None
            if kind is None:
                continue
            for box in rules.get("box", []):
                if fnmatch.fnmatchcase(kind, box["module"]):
                    self.boxes[name] = box
                    break

    def bit_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, index, width = min(names, key=lambda item: (item[0].count("."), len(item[0])))
        return name if width == 1 else f"{name}[{index}]"


def register_name(netlist, cell_name, bits):
    # Slang names a flop cell after the variable it drives: $flatten\a.\b.$driver$var
    match = re.fullmatch(r"(?:\$flatten\\(.*)\.)?\$driver\$(.*)", cell_name)
    if match:
        scope = (match.group(1) or "").replace("\\", "")
        name = f"{scope}.{match.group(2)}" if scope else match.group(2)
        # An element of a packed array is driven by a cell of its own
        for candidate in (name, re.sub(r"(\[[\d:]+\])+$", "", name)):
            found = {}
            for bit in bits:
                for net, index, _ in netlist.names.get(bit, []):
                    if net == candidate:
                        found[bit] = index
            if len(found) == len(bits):
                return candidate, [found[bit] for bit in bits]
    result = []
    for bit in bits:
        text = netlist.bit_name(bit)
        match = re.fullmatch(r"(.*)\[(\d+)\]", text)
        result.append((match.group(1), int(match.group(2))) if match else (text, 0))
    return result[0][0], [index for _, index in result]


# Three-valued evaluation of the reset network
class Evaluator:
    def __init__(self, netlist, inputs, state):
        self.netlist = netlist
        self.inputs = inputs
        self.state = state
        self.memo = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = None
        driver = self.netlist.driver.get(bit)
        if driver is None:
            value = None
        elif driver[0] == "port":
            value = self.inputs.get((driver[1], driver[2]))
        else:
            value = self.cell_output(driver[1], driver[2], driver[3])
        self.memo[bit] = value
        return value

    def word(self, cell, port):
        return [self.bit(bit) for bit in cell["connections"][port]]

    def cell_output(self, name, port, index):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind in FLOPS:
            return self.state.get((name, index))
        if kind == KIT_MUX:
            select = self.bit(cell["connections"]["S"][0])
            first = self.bit(cell["connections"]["A0"][0])
            second = self.bit(cell["connections"]["A1"][0])
            return pick(select, first, second)
        if kind in BITWISE_UNARY or kind in BITWISE_BINARY:
            left = extended(cell, "A", index, self)
            if kind in ("$pos", "$buf"):
                return left
            if kind == "$not":
                return None if left is None else 1 - left
            right = extended(cell, "B", index, self)
            return bitwise(kind, left, right)
        if kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and", "$logic_and",
                    "$logic_or"):
            if index > 0:
                return 0
            left = truth(self.word(cell, "A"), kind == "$reduce_and")
            if kind == "$logic_not":
                return None if left is None else 1 - left
            if kind in ("$reduce_or", "$reduce_bool", "$reduce_and"):
                return left
            right = truth(self.word(cell, "B"), False)
            return bitwise("$and" if kind == "$logic_and" else "$or", left, right)
        if kind in ("$eq", "$ne"):
            if index > 0:
                return 0
            left, right = self.word(cell, "A"), self.word(cell, "B")
            width = max(len(left), len(right))
            left += [0] * (width - len(left))
            right += [0] * (width - len(right))
            if any(a is not None and b is not None and a != b for a, b in zip(left, right)):
                equal = 0
            elif all(a is not None and b is not None for a, b in zip(left, right)):
                equal = 1
            else:
                equal = None
            return equal if kind == "$eq" or equal is None else 1 - equal
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            return pick(select, self.bit(cell["connections"]["A"][index]),
                        self.bit(cell["connections"]["B"][index]))
        fail(f"cannot evaluate cell {name} ({kind}) in a reset network")


def pick(select, first, second):
    if select == 0:
        return first
    if select == 1:
        return second
    return first if first is not None and first == second else None


def extended(cell, port, index, evaluator):
    bits = cell["connections"][port]
    if index < len(bits):
        return evaluator.bit(bits[index])
    signed = number(cell["parameters"].get(f"{port}_SIGNED", "0"))
    return evaluator.bit(bits[-1]) if signed and bits else 0


def bitwise(kind, left, right):
    if kind == "$and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "$or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    value = left ^ right
    return value if kind == "$xor" else 1 - value


def truth(values, every):
    if every:
        if any(value == 0 for value in values):
            return 0
        return 1 if all(value == 1 for value in values) else None
    if any(value == 1 for value in values):
        return 1
    return 0 if all(value == 0 for value in values) else None


# Flops and their controls
class Element:
    """One register bit or one pin bit of a black box."""

    def __init__(self, register, index, kind):
        self.register = register
        self.index = index
        self.kind = kind
        self.width = 1
        self.clock = None
        self.domain = frozenset()
        self.data = []
        self.gates = []
        self.first_stage = False


def flop_controls(cell):
    """Asynchronous controls of a flop cell: (name, bits, active level)."""
    kind = cell["type"]
    params = cell["parameters"]
    links = cell["connections"]
    controls = []
    if kind in ("$adff", "$adffe"):
        controls.append(("reset", links["ARST"], number(params["ARST_POLARITY"])))
    if kind in ("$aldff", "$aldffe"):
        controls.append(("load", links["ALOAD"], number(params["ALOAD_POLARITY"])))
    if kind in ("$dffsr", "$dffsre"):
        controls.append(("set", links["SET"], number(params["SET_POLARITY"])))
        controls.append(("clear", links["CLR"], number(params["CLR_POLARITY"])))
    return controls


def control_bit(control, index):
    bits = control[1]
    return bits[index] if len(bits) > 1 else bits[0]


def cleared_value(cell, control, index):
    name = control[0]
    if name == "set":
        return 1
    if name == "clear":
        return 0
    if name == "reset":
        value = cell["parameters"]["ARST_VALUE"]
        width = number(cell["parameters"]["WIDTH"])
        text = value.rjust(width, "0") if isinstance(value, str) else format(number(value), f"0{width}b")
        return {"0": 0, "1": 1}.get(text[::-1][index])
    loaded = cell["connections"]["AD"][index]
    return {"0": 0, "1": 1}.get(loaded) if isinstance(loaded, str) else None


def flop_data(cell, index):
    links = cell["connections"]
    bits = [links["D"][index]]
    for port in ("EN", "SRST", "CE"):
        if port in links:
            bits += links[port]
    if "AD" in links and isinstance(links["AD"][index], int):
        bits.append(links["AD"][index])
    return bits


def domains(netlist, flops, resets, held):
    """Reset ports whose assertion clears each flop bit, found by three-valued evaluation
    with one reset port asserted at a time and the synchronizer outputs followed to a fixed
    point."""
    result = defaultdict(set)
    boxes = defaultdict(set)
    base = {}
    for name, value in held.items():
        for index in range(len(netlist.ports[name]["bits"])):
            base[(name, index)] = (value >> index) & 1
    for reset, active in resets.items():
        inputs = dict(base)
        inputs[(reset, 0)] = active
        state = {}
        for _ in range(len(flops) + 2):
            evaluator = Evaluator(netlist, inputs, state)
            changed = False
            for name, cell in flops.items():
                controls = flop_controls(cell)
                for index in range(len(cell["connections"]["Q"])):
                    value = None
                    for control in controls:
                        if evaluator.bit(control_bit(control, index)) == control[2]:
                            value = cleared_value(cell, control, index)
                            result[(name, index)].add(reset)
                    if value is not None and state.get((name, index)) != value:
                        state[(name, index)] = value
                        changed = True
            if not changed:
                break
        evaluator = Evaluator(netlist, inputs, state)
        for name, box in netlist.boxes.items():
            pin = box.get("reset")
            if pin:
                bits = netlist.cells[name]["connections"][pin]
                if evaluator.bit(bits[0]) == box.get("reset_active", 0):
                    boxes[name].add(reset)
    return result, boxes


def clock_of(netlist, bit, clocks, gates):
    seen = 0
    while True:
        seen += 1
        if seen > 64:
            fail(f"clock path of {netlist.bit_name(bit)} does not end")
        driver = netlist.driver.get(bit)
        if driver is None:
            fail(f"clock net {netlist.bit_name(bit)} has no driver")
        if driver[0] == "port":
            if driver[1] in clocks:
                return driver[1]
            fail(f"clock net {netlist.bit_name(bit)} comes from port {driver[1]}, not a clock")
        cell = netlist.cells[driver[1]]
        if cell["type"] == CLOCK_GATE and driver[2] == "GCLK":
            gates.append(driver[1])
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) > driver[3]:
            bit = cell["connections"]["A"][driver[3]]
        else:
            fail(f"clock net {netlist.bit_name(bit)} passes through {cell['type']} {driver[1]}")


# Cones
def input_bits(cell, port, index):
    """Input bits that output bit `index` of `port` depends on."""
    kind = cell["type"]
    links = cell["connections"]
    if kind in BITWISE_UNARY:
        bits = links["A"]
        return [bits[index]] if index < len(bits) else bits[-1:]
    if kind in BITWISE_BINARY:
        result = []
        for side in ("A", "B"):
            bits = links[side]
            result += [bits[index]] if index < len(bits) else bits[-1:]
        return result
    if kind == "$mux":
        return [links["A"][index], links["B"][index]] + links["S"]
    if kind == "$bwmux":
        return [links["A"][index], links["B"][index], links["S"][index]]
    if kind == "$pmux":
        width = len(links["A"])
        return [links["A"][index]] + links["B"][index::width] + links["S"]
    if kind == "$bmux":
        width = len(links["Y"])
        return links["A"][index::width] + links["S"]
    result = []
    for name, direction in cell["port_directions"].items():
        if direction == "input":
            result += links[name]
    return result


class Cones:
    """Sources reachable from a net through combinational logic, as bit sets over
    source numbers."""

    def __init__(self, netlist, source_of):
        self.netlist = netlist
        self.source_of = source_of
        self.memo = {}

    def of(self, root):
        if isinstance(root, str):
            return 0
        stack = [(root, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            if bit in self.source_of:
                self.memo[bit] = 1 << self.source_of[bit]
                continue
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                self.memo[bit] = 0
                continue
            cell = self.netlist.cells[driver[1]]
            if cell["type"] in IGNORED:
                self.memo[bit] = 0
                continue
            inputs = [b for b in input_bits(cell, driver[2], driver[3]) if isinstance(b, int)]
            if expanded:
                value = 0
                for other in inputs:
                    value |= self.memo[other]
                self.memo[bit] = value
                active.discard(bit)
                continue
            if bit in active:
                fail(f"combinational loop through {self.netlist.bit_name(bit)}")
            active.add(bit)
            stack.append((bit, True))
            for other in inputs:
                if other not in self.memo:
                    if other in active:
                        fail(f"combinational loop through {self.netlist.bit_name(other)}")
                    stack.append((other, False))
        return self.memo[root]


def bits_of(mask):
    index = 0
    while mask:
        if mask & 1:
            yield index
        mask >>= 1
        index += 1


# Listing
def ranges(indices):
    values = sorted(set(indices))
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{previous}:{start}")
        if value is not None:
            start = previous = value
    return ",".join(reversed(parts))


def label(register, indices, width):
    if width == 1:
        return register
    return f"{register}[{ranges(indices)}]"


def reset_text(domain):
    return "{" + ", ".join(sorted(domain)) + "}" if domain else "none"


def build(netlist, design, rules):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {}
    for entry in [design["reset"]] + design.get("more_resets", []):
        resets[entry["port"]] = 0 if entry["active"] == "low" else 1
    held = rules.get("check", {}).get("held", {})
    for port in list(clocks) + list(resets) + list(held):
        if port not in netlist.ports:
            fail(f"port {port} of the design file is not a port of the top")
    sync = rules.get("check", {}).get("synchronizer", {})

    flops = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            flops[name] = cell
        elif kind.startswith("$") and kind not in IGNORED and (
                kind.endswith("ff") or "dff" in kind or "latch" in kind or kind.startswith("$mem")
                or kind in ("$sr", "$ff")):
            fail(f"cell {name} is a {kind}, which the check does not model")
        elif not kind.startswith("$") and kind not in (CLOCK_GATE, KIT_MUX) \
                and name not in netlist.boxes:
            fail(f"cell {name} is a {kind}, which the check neither models nor cuts")

    flop_domains, box_domains = domains(netlist, flops, resets, held)

    elements = []
    source_of = {}
    gate_enables = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == CLOCK_GATE:
            gate_enables[name] = cell["connections"]["GATE"] + cell["connections"]["SCE"]

    undecided = []
    for name, cell in flops.items():
        bits = cell["connections"]["Q"]
        register, indices = register_name(netlist, name, bits)
        width = netlist.widths.get(register, len(bits))
        gates = []
        clock = clock_of(netlist, cell["connections"]["CLK"][0], clocks, gates)
        scope, _, variable = register.rpartition(".")
        first = netlist.scopes.get(scope) == sync.get("module") and variable == sync.get("first")
        has_reset = bool(flop_controls(cell))
        for position, bit in enumerate(bits):
            element = Element(register, indices[position], "flop")
            element.width = width
            element.clock = clock
            element.domain = frozenset(flop_domains.get((name, position), ()))
            element.data = flop_data(cell, position)
            element.gates = gates
            element.first_stage = first
            if has_reset and not element.domain:
                undecided.append(f"{register}[{indices[position]}]")
            if isinstance(bit, int):
                source_of[bit] = len(elements)
            elements.append(element)
    if undecided:
        fail("asynchronous control not cleared by any top reset port: "
             + ", ".join(undecided[:8]) + (" ..." if len(undecided) > 8 else ""))

    for name, box in netlist.boxes.items():
        cell = netlist.cells[name]
        pins = box.get("clocks", [])
        box_clocks = set()
        gates = []
        for pin in pins:
            bit = cell["connections"][pin][0]
            if isinstance(bit, int):
                box_clocks.add(clock_of(netlist, bit, clocks, gates))
        clock = "/".join(sorted(box_clocks)) or "none"
        domain = frozenset(box_domains.get(name, ()))
        if box.get("reset") and not domain:
            fail(f"reset pin {box['reset']} of {name} is not cleared by any top reset port")
        for port, direction in sorted(cell["port_directions"].items()):
            if port in pins or port == box.get("reset"):
                continue
            bits = cell["connections"][port]
            for index, bit in enumerate(bits):
                element = Element(f"{name}/{port}", index, "box")
                element.width = len(bits)
                element.clock = clock
                element.domain = domain
                element.gates = gates
                if direction == "output":
                    if isinstance(bit, int):
                        source_of[bit] = len(elements)
                    element.kind = "box output"
                else:
                    element.data = [bit]
                    element.kind = "box input"
                elements.append(element)
    return elements, source_of, gate_enables


def crossings(netlist, elements, source_of, gate_enables):
    cones = Cones(netlist, source_of)
    gate_cone = {}
    for gate, bits in gate_enables.items():
        mask = 0
        for bit in bits:
            mask |= cones.of(bit)
        gate_cone[gate] = mask

    found = {}
    excluded = defaultdict(set)
    for element in elements:
        if element.kind == "box output":
            continue
        data = 0
        for bit in element.data:
            data |= cones.of(bit)
        gated = 0
        for gate in element.gates:
            gated |= gate_cone[gate]
        if element.first_stage and not gated and bin(data).count("1") == 1:
            source = elements[next(bits_of(data))]
            if source.domain and not source.domain <= element.domain:
                excluded[element.register].add(label(source.register, [source.index], source.width))
            continue
        for path, mask in (("data", data), ("clock gate", gated)):
            for position in bits_of(mask):
                source = elements[position]
                if not source.domain or source.domain <= element.domain:
                    continue
                key = (source.register, element.register)
                if key not in found:
                    found[key] = {"source": source, "destination": element, "sources": set(),
                                  "destinations": set(), "paths": set()}
                entry = found[key]
                entry["sources"].add(source.index)
                entry["destinations"].add(element.index)
                entry["paths"].add(path)
    return found, excluded


def patterns(entry, field):
    value = entry.get(field, "*")
    return [value] if isinstance(value, str) else value


def matches(entry, key, item):
    if not any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns(entry, "source")):
        return False
    if not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in patterns(entry, "destination")):
        return False
    if "destination_reset" in entry:
        if frozenset(entry["destination_reset"]) != item["destination"].domain:
            return False
    return True


def verdicts(found, entries, accepted_path):
    for position, entry in enumerate(entries, 1):
        if not str(entry.get("reason", "")).strip():
            fail(f"accepted entry {position} in {accepted_path} has no reason")
        unknown = set(entry) - {"source", "destination", "destination_reset", "reason"}
        if unknown:
            fail(f"accepted entry {position} in {accepted_path} has unknown keys {sorted(unknown)}")
    used = [0] * len(entries)
    for key, item in found.items():
        item["entry"] = None
        for position, entry in enumerate(entries):
            if matches(entry, key, item):
                used[position] += 1
                if item["entry"] is None:
                    item["entry"] = position + 1
        if item["entry"] is None:
            item["status"] = "UNACCEPTED"
        elif entries[item["entry"] - 1]["reason"].strip().lower().startswith("open:"):
            item["status"] = f"accepted as open by entry {item['entry']}"
        else:
            item["status"] = f"accepted by entry {item['entry']}"
    return used


def groups(found):
    """Destinations with the same sources and verdicts, listed together."""
    by_destination = defaultdict(dict)
    for (source_name, destination_name), item in found.items():
        source = item["source"]
        block = (item["status"], source.domain, source.clock, tuple(sorted(item["paths"])))
        by_destination[destination_name].setdefault(block, []).append(
            label(source_name, item["sources"], source.width))
    bits = defaultdict(set)
    destinations = {}
    for (_, destination_name), item in found.items():
        bits[destination_name] |= item["destinations"]
        destinations[destination_name] = item["destination"]
    merged = defaultdict(list)
    for destination_name, blocks in by_destination.items():
        destination = destinations[destination_name]
        signature = (destination.domain, destination.clock,
                     tuple(sorted((block, tuple(sorted(names))) for block, names in blocks.items())))
        merged[signature].append(label(destination_name, bits[destination_name], destination.width))
    return merged


def compact(names):
    """Names that differ in one generate index only, written once: g_entry[0..23].word."""
    families = defaultdict(list)
    single = []
    for name in names:
        match = re.match(r"(.*?\[)(\d+)(\]\..*)", name)
        if match:
            families[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            single.append(name)
    for (head, tail), values in families.items():
        values.sort()
        if len(values) == 1:
            single.append(f"{head}{values[0]}{tail}")
        elif values == list(range(values[0], values[-1] + 1)):
            single.append(f"{head}{values[0]}..{values[-1]}{tail}")
        else:
            single.append(f"{head}{','.join(map(str, values))}{tail}")
    return ", ".join(sorted(single))


def listing(design_path, design, found, excluded, elements, entries, used):
    counts = defaultdict(int)
    for element in elements:
        if element.kind == "flop":
            counts[reset_text(element.domain)] += 1
    print(f"Reset-domain crossings of {design['top']} ({design_path})")
    print("Flop bits by reset: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(f"\nSynchronizer first stages left out, each fed by one bit ({len(excluded)})")
    for destination, sources in sorted(excluded.items()):
        print(f"  {destination} <- {', '.join(sorted(sources))}")

    sections = {True: [], False: []}
    for (domain, clock, blocks), destinations in groups(found).items():
        lines = [f"to {compact(destinations)} (reset {reset_text(domain)}, {clock})"]
        for (status, source_domain, source_clock, paths), names in blocks:
            lines.append(f"  {status} from {compact(names)}")
            lines.append(f"    reset {reset_text(source_domain)}, {source_clock}, through "
                         f"{' and '.join(paths)}; cleared at the source alone by "
                         f"{reset_text(source_domain - domain)}")
        sections[bool(domain)].append(lines)
    for title, key in (("Into registers with a reset", True),
                       ("Into registers and macro pins without a reset", False)):
        print(f"\n{title} ({len(sections[key])} groups)")
        for lines in sorted(sections[key], key=lambda lines: ("UNACCEPTED" not in " ".join(lines), lines)):
            for line in lines:
                print("  " + line)

    print(f"\nAccepted entries ({len(entries)})")
    for position, (entry, count) in enumerate(zip(entries, used), 1):
        flag = "" if count else "  MATCHES NOTHING"
        print(f"  {position}: {count} pairs{flag}; source {', '.join(patterns(entry, 'source'))}; "
              f"destination {', '.join(patterns(entry, 'destination'))}")
        print(f"    {' '.join(entry['reason'].split())}")

    idle = used.count(0)
    unaccepted = sum(1 for item in found.values() if item["status"] == "UNACCEPTED")
    opened = sum(1 for item in found.values() if "open" in item["status"])
    print(f"\n{len(found)} source and destination register pairs cross, {unaccepted} unaccepted, "
          f"{opened} accepted as open; {idle} accepted entries match nothing")
    return unaccepted == 0 and idle == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the product")
    parser.add_argument("accepted", help="accepted crossings")
    parser.add_argument("--work", required=True, help="folder for the netlist and the log")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        with open(args.accepted, "rb") as handle:
            rules = tomllib.load(handle)
        module = elaborate(design, args.work, args.threads)
        netlist = Netlist(module, rules)
        elements, source_of, gate_enables = build(netlist, design, rules)
        found, excluded = crossings(netlist, elements, source_of, gate_enables)
        entries = rules.get("accepted", [])
        used = verdicts(found, entries, args.accepted)
        passed = listing(args.design, design, found, excluded, elements, entries, used)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"RESET CROSSINGS ERROR: {error}")
        return 1
    print(f"Run time {time.monotonic() - started:.1f} s")
    print("RESET CROSSINGS PASS" if passed else "RESET CROSSINGS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
