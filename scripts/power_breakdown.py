#!/usr/bin/env python3
"""Sums one level's sign-off power by unit and by class, and compares two runs.

Classes. Every instance falls in exactly one class, and leakage is a class of
its own, so the other classes hold internal plus switching power only:

  clock tree   buffers and inverters of the clock network
  clock gates  integrated clock gates (sg13g2_slgcp_1, lgcp)
  registers    flops and latches
  logic        every other standard cell, hold and repair buffers, ties,
               spares, antenna diodes, decap and fill included
  SRAMs        RM_IHPSG13_* macros
  partitions   hardened partitions, each counted at power_mw of its own run
  leakage      the leakage of every instance of the level

Their sum must equal report.json's power_mw within 0.01 mW.

Units. A register or SRAM takes its unit from its name: the path down to the
first hierarchy level that starts with u_, with array indices written as [*]
(g_partition[2].u_shared_pin.q[5] is in g_partition[*].u_shared_pin).
Registers without such a level are the level's own (pin) registers, "own".
Partition instances (u_scorer_*) form the unit "partitions".

Every other cell is placed by connectivity, and the rule is deterministic:

  1. Clock-tree buffers and inverters, and clock gates, belong to the unit
     that has most of the clock pins (of registers, SRAMs and partitions)
     in their clock fan-out.
  2. A logic cell belongs to the unit with most of the registers (clock
     gates, SRAMs and partitions included) that its outputs reach first,
     going forward one cell at a time through combinational cells. An
     antenna diode starts from the net that it sits on.
  3. If it reaches none, it belongs to the unit with most of the registers
     that drive it first, going backward through combinational cells.
  4. If it reaches none either way, it is "ports" when it touches a port,
     else "unconnected" (spare cells and the ties that hold their inputs).
  5. Decap and fill cells, which are absent from the netlist, are "fill".

"Most" means the greatest count of distinct instances, and a tie goes to the
unit whose name sorts first.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SIGNOFF_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "leakage_power_mw")
CLASSES = ("clock tree", "clock gates", "registers", "logic", "SRAMs", "partitions", "leakage")
TOLERANCE_MW = 0.01

# These cell types have no signal pins, so the netlist writer leaves them out.
PHYSICAL_ONLY = ("sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4",
                 "sg13g2_fill_8")

SRAM_PREFIX = "RM_IHPSG13_"
OWN = "own"
PORTS = "ports"
UNCONNECTED = "unconnected"
FILL = "fill"
PARTITIONS = "partitions"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<group>\w+)\s*\(\s*(?P<group_arg>[^()]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;
  | (?P<complex>\w+)\s*\([^()]*\)\s*;?
""", re.X | re.S)


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)

    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            argument = unquote(match.group("group_arg"))
            stack.append(kind)
            if kind == "cell":
                cell = {"pins": {}, "sequential": None, "macro": False, "clock_gate": False, "clocked_on": set()}
                cells[argument] = cell
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                pin = {"direction": None, "clock": False, "function": None}
                cell["pins"][argument] = pin
                stack[-1] = "signal"
            elif kind in ("ff", "latch") and cell is not None:
                cell["sequential"] = kind
            elif kind == "memory" and cell is not None:
                cell["macro"] = True
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                for name in cell["clocked_on"]:
                    if name in cell["pins"]:
                        cell["pins"][name]["clock"] = True
                cell = None
            elif kind == "signal" and "signal" not in stack:
                pin = None
        elif match.group("attr"):
            name = match.group("attr")
            value = unquote(match.group("value"))
            if pin is not None and stack[-1] == "signal":
                if name == "direction":
                    pin["direction"] = value
                elif name == "clock":
                    pin["clock"] = value == "true"
                elif name in ("function", "state_function"):
                    pin["function"] = value
                elif name.startswith("clock_gate_"):
                    cell["clock_gate"] = True
            elif cell is not None and stack[-1] in ("ff", "latch"):
                # Flop clock pins carry no "clock : true" in the kit's Liberty, so take them from the group.
                if name in ("clocked_on", "enable"):
                    cell["clocked_on"].update(re.findall(r"[A-Za-z_]\w*", value))
            elif cell is not None and stack[-1] == "cell":
                if name == "is_macro_cell" and value == "true":
                    cell["macro"] = True
                elif name == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
    if stack:
        fail(f"{path}: unbalanced braces")


def liberty_paths(run):
    script = read_text(run / "power" / "power.tcl")
    match = re.search(r"set\s+::so::libs\s+\[list\s+([^\]]*)\]", script)
    if not match:
        fail(f"{run / 'power' / 'power.tcl'} names no Liberty files (set ::so::libs)")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


def is_buffer(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["sequential"] or cell["clock_gate"] or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = (outputs[0]["function"] or "").replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'")


# Netlist

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_nets(body):
    body = body.strip()
    if body.startswith("{"):
        if not body.endswith("}"):
            return None
        body = body[1:-1]
    names = []
    for token in body.split(","):
        token = token.strip()
        if not token or re.fullmatch(r"\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+", token):
            continue
        names.append(net_name(token))
    return names


def read_netlist(path):
    text = read_text(path)
    statements = text.split(";")
    if not statements[-1].strip() == "endmodule":
        fail(f"{path}: the netlist does not end with exactly one endmodule")

    header = statements[0].strip()
    if not header.startswith("module "):
        fail(f"{path}: the first statement is not a module header")
    top = header.split()[1].split("(")[0]

    ports = {}
    alias = {}
    instances = []
    for number, statement in enumerate(statements[1:-1], 1):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module ") or statement.startswith("endmodule"):
            fail(f"{path}: more than one module, so the netlist is not flat")

        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if msb is None:
                    ports[name] = kind
                    continue
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue

        if statement.startswith("assign "):
            sides = statement[len("assign "):].split("=")
            if len(sides) != 2:
                fail(f"{path}: statement {number} cannot be parsed: {statement[:80]}")
            alias[net_name(sides[0])] = net_name(sides[1])
            continue

        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: statement {number} cannot be parsed: {statement[:80]}")
        cell, name, body = match.groups()
        connections = []
        for pin, nets in CONNECTION.findall(body):
            names = split_nets(nets)
            if names is None:
                fail(f"{path}: pin {pin} of {net_name(name)} cannot be parsed")
            connections.append((pin, names))
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: connections of {net_name(name)} cannot be parsed")
        instances.append((net_name(name), cell, connections))

    def canonical(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    port_nets = {}
    for name, kind in ports.items():
        port_nets.setdefault(canonical(name), set()).add(kind)
    instances = [(name, cell, [(pin, [canonical(net) for net in nets]) for pin, nets in connections])
                 for name, cell, connections in instances]
    return top, port_nets, instances


# Power table and report

def read_table(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} lacks the column(s) {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]

    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        instance, cell, *numbers = (fields[position] for position in index)
        try:
            internal, switching, leakage, total = (float(value) for value in numbers)
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if not instance or not cell:
            fail(f"{path}:{number}: no instance or cell name")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total_w is not internal_w + switching_w + leakage_w")
        if instance in table:
            fail(f"{path}:{number}: {instance} appears twice")
        table[instance] = (cell, internal, switching, leakage)
    return table


def read_figures(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figure(s) {', '.join(missing)}")
    return report, figures


def partition_runs(run, report, cells, given):
    """Finds the run folder whose power_mw counts for each partition cell."""
    runs = dict(given)
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        cell = item.get("name")
        match = re.match(r"(\S+)/report\.json", item.get("text", ""))
        if cell not in cells or cell in runs or not match:
            continue

        # The report names the partition's run from the project root (build/eco1/signoff_scorer), which
        # may point into another build, so we take the folder of that name beside this run instead.
        written = Path(match.group(1))
        candidate = run.resolve().parent / written.name
        if written.parent.name == run.resolve().parent.name and (candidate / "report.json").is_file():
            runs[cell] = candidate
    missing = sorted(cell for cell in cells if cell not in runs)
    if missing:
        fail(f"no run found for the partition(s) {', '.join(missing)}; give --partition CELL=RUN")
    figures = {}
    for cell in sorted(cells):
        figures[cell] = (runs[cell], read_figures(runs[cell])[1]["power_mw"] * 1e-3)
    return figures


# Units

INDEX = re.compile(r"\[\d+\]")


def unit_of_name(name):
    levels = name.split(".")
    for depth, level in enumerate(levels[:-1]):
        if level.startswith("u_"):
            return INDEX.sub("[*]", ".".join(levels[:depth + 1]))
    return OWN


def majority(counts):
    return min(counts, key=lambda unit: (-counts[unit], unit))


# Breakdown

class Level:

    def __init__(self, run, partitions):
        self.run = run
        self.report, self.figures = read_figures(run)
        table = read_table(run / "power" / "instances.tsv")
        top, port_nets, instances = read_netlist(run / "layout" / "final.v")
        self.top = top

        cells = {}
        for path in liberty_paths(run):
            read_liberty(path, cells)

        netlisted = {name for name, _, _ in instances}
        self.physical = sorted(name for name in table if name not in netlisted)
        absent = [name for name in self.physical if table[name][0] not in PHYSICAL_ONLY]
        if absent:
            fail(f"{len(absent)} instance(s) of the power table are not in the netlist, e.g. {absent[0]} "
                 f"({table[absent[0]][0]}); only {', '.join(PHYSICAL_ONLY)} may be left out")
        unpowered = sorted(netlisted - set(table))
        if unpowered:
            fail(f"{len(unpowered)} netlist instance(s) are not in the power table, e.g. {unpowered[0]}")
        for name, cell, _ in instances:
            if table[name][0] != cell:
                fail(f"{name} is {cell} in the netlist but {table[name][0]} in the power table")

        unknown = sorted({cell for _, cell, _ in instances if cell not in cells})
        if unknown:
            fail(f"no Liberty view for the cell(s) {', '.join(unknown)} among the files of power.tcl")
        macros = {cell for _, cell, _ in instances if cells[cell]["macro"] and not cell.startswith(SRAM_PREFIX)}
        self.partitions = partition_runs(run, self.report, macros, partitions) if macros else {}

        self.table = table
        self.cells = cells
        self.port_nets = port_nets
        self.instances = instances
        self.classify()
        self.attribute()
        self.sum()

    def kind(self, cell):
        if cell in self.partitions:
            return "partition"
        if cell.startswith(SRAM_PREFIX):
            return "sram"
        library = self.cells[cell]
        if library["clock_gate"]:
            return "gate"
        if library["sequential"]:
            return "register"
        return "buffer" if is_buffer(library) else "combinational"

    def classify(self):
        count = len(self.instances)
        self.kinds = []
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        self.clock_inputs = [[] for _ in range(count)]
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)

        for index, (name, cell, connections) in enumerate(self.instances):
            self.kinds.append(self.kind(cell))
            pins = self.cells[cell]["pins"]
            for pin, nets in connections:
                if pin not in pins:
                    fail(f"{name}: pin {pin} is not in the Liberty view of {cell}")
                direction = pins[pin]["direction"]
                for net in nets:
                    if direction == "input":
                        self.inputs[index].append(net)
                        self.loads[net].append(index)
                        if pins[pin]["clock"]:
                            self.clock_inputs[index].append(net)
                    elif direction == "output":
                        self.outputs[index].append(net)
                        self.drivers[net].append(index)
                    elif direction == "inout":
                        self.inputs[index].append(net)
                        self.outputs[index].append(net)
                        self.loads[net].append(index)
                        self.drivers[net].append(index)
                    else:
                        fail(f"{name}: pin {pin} of {cell} has no direction in its Liberty view")

    def clock_fanout(self):
        """Counts, per net, the units of the clock pins that it reaches through buffers and gates."""
        def following(net):
            nets = []
            for index in self.loads[net]:
                kind = self.kinds[index]
                if kind == "buffer" or kind == "gate" and net in self.clock_inputs[index]:
                    nets.extend(self.outputs[index])
            return nets

        sinks = {}
        pending = set()
        for start in list(self.loads):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    counts = Counter()
                    for index in self.loads[net]:
                        if self.kinds[index] in ("register", "sram", "partition") and \
                                net in self.clock_inputs[index]:
                            counts[self.units[index]] += 1
                    for onward in following(net):
                        counts.update(sinks.get(onward, ()))
                    sinks[net] = counts
                    continue
                if net in sinks or net in pending:
                    continue
                pending.add(net)
                stack.append((net, True))
                stack.extend((onward, False) for onward in following(net) if onward not in sinks)
        return sinks

    def attribute(self):
        count = len(self.instances)
        self.units = [None] * count
        for index, (name, cell, _) in enumerate(self.instances):
            if self.kinds[index] == "partition":
                self.units[index] = PARTITIONS
            elif self.kinds[index] in ("register", "sram"):
                self.units[index] = unit_of_name(name)
            elif cell in PHYSICAL_ONLY:
                self.units[index] = FILL

        # clock network
        sinks = self.clock_fanout()
        self.clock_tree = set()
        self.split = set()
        for index in range(count):
            if self.kinds[index] not in ("buffer", "gate"):
                continue
            counts = Counter()
            for net in self.outputs[index]:
                counts.update(sinks.get(net, ()))
            if counts:
                self.units[index] = majority(counts)
                if len(counts) > 1:
                    self.split.add(index)
                if self.kinds[index] == "buffer":
                    self.clock_tree.add(index)
            elif self.kinds[index] == "gate":
                self.units[index] = UNCONNECTED

        # logic by connectivity
        ends = ("register", "sram", "partition", "gate")
        for index in range(count):
            if self.units[index] is not None:
                continue
            starts = self.outputs[index] or self.inputs[index]
            unit, forward_ports = self.reach(index, starts, self.loads, self.outputs, ends)
            if unit is None:
                unit, backward_ports = self.reach(index, self.inputs[index], self.drivers, self.inputs, ends)
                if unit is None:
                    unit = PORTS if forward_ports or backward_ports else UNCONNECTED
            self.units[index] = unit

    def reach(self, start, nets, neighbours, onward, ends):
        """Walks level by level from nets and returns the majority unit of the first ends met."""
        seen = {start}
        visited = set(nets)
        frontier = list(nets)
        touched_port = False
        while frontier:
            hits = {}
            following = []
            for net in frontier:
                if net in self.port_nets:
                    touched_port = True
                for index in neighbours.get(net, ()):
                    if index in seen:
                        continue
                    if self.kinds[index] in ends:
                        if self.units[index] is not None:
                            hits[index] = self.units[index]
                        continue
                    seen.add(index)
                    for onward_net in onward[index]:
                        if onward_net not in visited:
                            visited.add(onward_net)
                            following.append(onward_net)
            if hits:
                counts = Counter(hits.values())
                if len(counts) > 1:
                    self.split.add(start)
                return majority(counts), touched_port
            frontier = following
        return None, touched_port

    def sum(self):
        self.power = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        self.class_cells = Counter()
        self.split_power = Counter()
        self.unit_cells = Counter()
        self.flops = Counter()
        self.latches = Counter()
        self.signoff_groups = Counter()
        kind_class = {"register": "registers", "gate": "clock gates", "sram": "SRAMs",
                      "partition": "partitions", "combinational": "logic", "buffer": "logic"}
        for index, (name, cell, _) in enumerate(self.instances):
            _, internal, switching, leakage = self.table[name]
            kind = self.kinds[index]
            group = "clock tree" if index in self.clock_tree else kind_class[kind]
            unit = self.units[index]
            dynamic = internal + switching
            if kind == "partition":
                dynamic += self.partitions[cell][1]
            self.power[unit][group] += dynamic
            self.power[unit]["leakage"] += leakage
            self.class_cells[group] += 1
            if index in self.split:
                self.split_power[group] += dynamic
            self.unit_cells[unit] += 1
            self.signoff_groups[self.signoff_group(group)] += dynamic + leakage
            if kind == "register":
                if self.cells[cell]["sequential"] == "ff":
                    self.flops[unit] += 1
                else:
                    self.latches[unit] += 1

        for name in self.physical:
            _, internal, switching, leakage = self.table[name]
            self.power[FILL]["logic"] += internal + switching
            self.power[FILL]["leakage"] += leakage
            self.class_cells["logic"] += 1
            self.unit_cells[FILL] += 1
            self.signoff_groups["combinational"] += internal + switching + leakage

        self.totals = dict.fromkeys(CLASSES, 0.0)
        for unit_power in self.power.values():
            for group, value in unit_power.items():
                self.totals[group] += value
        total_mw = sum(self.totals.values()) * 1e3
        signoff_mw = self.figures["power_mw"]
        if abs(total_mw - signoff_mw) > TOLERANCE_MW:
            fail(f"the classes sum to {total_mw:.4f} mW but report.json gives power_mw {signoff_mw:.4f} mW "
                 f"(at most {TOLERANCE_MW} mW apart)")
        self.total = sum(self.totals.values())

    @staticmethod
    def signoff_group(group):
        return {"clock tree": "clock", "clock gates": "clock", "registers": "sequential", "logic": "combinational",
                "SRAMs": "macro", "partitions": "macro"}[group]

    def unit_total(self, unit):
        return sum(self.power[unit].values()) if unit in self.power else 0.0


# Tables

def mw(value):
    return f"{value * 1e3:.3f}"


def signed_mw(value):
    return f"{value * 1e3:+.3f}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, field in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + (str(field) if str(field) else r"\ "))
    return "\n".join(lines) + "\n"


RULE = ("Registers and SRAMs take their unit from their names, and \"own\" holds the registers outside any "
        "``u_`` instance. Clock buffers and gates go with the unit that holds most of the clock pins they drive. "
        "A logic cell goes with the unit holding most of the registers that its outputs reach first going "
        "forward, else most of those driving it first going backward, else \"ports\" or \"unconnected\". "
        "Ties go to the unit name that sorts first, and decap and fill are \"fill\".")


def ordered_units(level, other=None):
    names = set(level.power) | (set(other.power) if other else set())
    return sorted(names, key=lambda unit: (-max(level.unit_total(unit), other.unit_total(unit) if other else 0.0),
                                           unit))


def label(unit):
    return unit if unit in (OWN, PORTS, UNCONNECTED, FILL, PARTITIONS) else f"``{unit}``"


def class_power(level, unit, group):
    return level.power[unit][group] if unit in level.power else 0.0


def unit_table(level):
    latches = ["Latches"] if level.latches else []
    header = ["Unit", "Cells", "Flops"] + latches + [f"{group} (mW)" for group in CLASSES] + \
             ["Total (mW)", "Share (%)"]
    rows = []
    for unit in ordered_units(level):
        total = level.unit_total(unit)
        rows.append([label(unit), level.unit_cells[unit], level.flops[unit]] + [level.latches[unit]] * len(latches) +
                    [mw(level.power[unit][group]) for group in CLASSES] +
                    [mw(total), f"{100 * total / level.total:.1f}"])
    rows.append(["Total", len(level.table), sum(level.flops.values())] +
                [sum(level.latches.values())] * len(latches) +
                [mw(level.totals[group]) for group in CLASSES] + [mw(level.total), "100.0"])
    caption = (f"Sign-off power of ``{level.top}`` by unit and class ({level.run}, "
               f"leakage as its own class). {RULE}")
    return list_table(caption, header, rows)


def class_table(level):
    header = ["Class", "Instances", "Power (mW)", "Share (%)", "Split units (mW)"]
    rows = [[group, level.class_cells[group] if group != "leakage" else len(level.table),
             mw(level.totals[group]), f"{100 * level.totals[group] / level.total:.1f}",
             mw(level.split_power[group])] for group in CLASSES]
    rows.append(["Total", len(level.table), mw(level.total), "100.0", mw(sum(level.split_power.values()))])
    caption = (f"Sign-off power of ``{level.top}`` by class ({level.run}). \"Split units\" is the power of "
               f"the cells whose clock pins or first registers lie in more than one unit, which the unit "
               f"table gives whole to the majority unit.")
    text = list_table(caption, header, rows)

    figures = level.figures
    signoff = [("clock", "clock_power_mw", "clock tree and clock gates"),
               ("sequential", "sequential_power_mw", "registers"),
               ("combinational", "combinational_power_mw", "logic"),
               ("macro", "macro_power_mw", "SRAMs and partitions")]
    rows = [[name, f"{figures[key]:.3f}", classes, mw(level.signoff_groups[name])] for name, key, classes in signoff]
    rows.append(["leakage (included above)", f"{figures['leakage_power_mw']:.3f}", "leakage",
                 mw(level.totals["leakage"])])
    rows.append(["total", f"{figures['power_mw']:.3f}", "all", mw(level.total)])
    caption = (f"Sign-off's own groups from report.json beside the classes above ({level.run}). Sign-off's "
               f"groups hold their cells' leakage, so here each class takes its leakage back.")
    text += "\n" + list_table(caption, ["Sign-off group", "report.json (mW)", "Our classes", "Ours (mW)"], rows)

    return text + partition_table(level)


def partition_table(level):
    if not level.partitions:
        return ""
    rows = [[f"``{cell}``", str(run), f"{power * 1e3:.3f}", sum(1 for _, used, _ in level.instances if used == cell)]
            for cell, (run, power) in level.partitions.items()]
    return "\n" + list_table(f"Partitions of {level.run}, each counted at the power_mw of its own run.",
                             ["Cell", "Run", "power_mw (mW)", "Instances"], rows)


def compare_tables(before, after):
    header = ["Unit", "Flops before", "Flops after", "Before (mW)", "After (mW)", "Change (mW)"] + \
             [f"{group} change (mW)" for group in CLASSES]
    rows = []
    for unit in ordered_units(after, before):
        rows.append([label(unit), before.flops[unit], after.flops[unit], mw(before.unit_total(unit)),
                     mw(after.unit_total(unit)), signed_mw(after.unit_total(unit) - before.unit_total(unit))] +
                    [signed_mw(class_power(after, unit, group) - class_power(before, unit, group))
                     for group in CLASSES])
    rows.append(["Total", sum(before.flops.values()), sum(after.flops.values()), mw(before.total), mw(after.total),
                 signed_mw(after.total - before.total)] +
                [signed_mw(after.totals[group] - before.totals[group]) for group in CLASSES])
    caption = f"Change of ``{after.top}`` by unit, {before.run} (before) to {after.run} (after). {RULE}"
    text = list_table(caption, header, rows)

    rows = [[group, mw(before.totals[group]), mw(after.totals[group]),
             signed_mw(after.totals[group] - before.totals[group])] for group in CLASSES]
    rows.append(["Total", mw(before.total), mw(after.total), signed_mw(after.total - before.total)])
    caption = f"Change of ``{after.top}`` by class, {before.run} (before) to {after.run} (after)."
    text += "\n" + list_table(caption, ["Class", "Before (mW)", "After (mW)", "Change (mW)"], rows)
    for level in (before, after):
        text += partition_table(level)
    return text


def write_tsv(path, level, before=None):
    lines = ["\t".join(["unit", "flops"] + [f"{group.replace(' ', '_')}_mw" for group in CLASSES] + ["total_mw"] +
                       (["before_total_mw", "change_mw"] if before else []))]
    for unit in ordered_units(level, before):
        row = [unit, str(level.flops[unit])] + \
              [f"{class_power(level, unit, group) * 1e3:.6f}" for group in CLASSES] + \
              [f"{level.unit_total(unit) * 1e3:.6f}"]
        if before:
            row += [f"{before.unit_total(unit) * 1e3:.6f}",
                    f"{(level.unit_total(unit) - before.unit_total(unit)) * 1e3:.6f}"]
        lines.append("\t".join(row))
    Path(path).write_text("\n".join(lines) + "\n")


def partition_argument(text):
    cell, separator, run = text.partition("=")
    if not separator or not cell or not run:
        raise argparse.ArgumentTypeError("expected CELL=RUN")
    return cell, Path(run)


def main():
    parser = argparse.ArgumentParser(
        description="Sign-off power of one level by unit and class, from the report.json, power/instances.tsv, "
                    "power/power.tcl (for its Liberty files) and layout/final.v of a sign-off run folder.")
    parser.add_argument("run", type=Path, help="sign-off run folder of the level")
    parser.add_argument("--before", type=Path, metavar="RUN", help="run folder to compare against")
    parser.add_argument("--partition", type=partition_argument, action="append", default=[], metavar="CELL=RUN",
                        help="CELL=RUN, the run whose power_mw counts for each instance of CELL "
                             "(found from report.json's levels check when left out)")
    parser.add_argument("--tsv", type=Path, metavar="FILE", help="also write the unit table as TSV")
    arguments = parser.parse_args()

    if not arguments.run.is_dir():
        fail(f"{arguments.run} is not a folder")
    partitions = dict(arguments.partition)
    level = Level(arguments.run, partitions)
    if arguments.before:
        if not arguments.before.is_dir():
            fail(f"{arguments.before} is not a folder")
        before = Level(arguments.before, partitions)
        print(compare_tables(before, level))
    else:
        before = None
        print(unit_table(level))
        print(class_table(level))
    if arguments.tsv:
        write_tsv(arguments.tsv, level, before)


if __name__ == "__main__":
    main()
