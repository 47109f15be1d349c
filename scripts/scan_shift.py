#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist and shifts a pattern through it."""

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]
PARTITION = "candidate_scorer"
PARTITION_CHAINS = 4
TOP_CHAINS = range(16, 20)
EXTRA_BITS = 16
PERIOD_NS = 40


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    """Yields identifiers (escaped ones keep their backslash), numbers and symbols."""
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_expression(tokens, position, widths):
    """Returns the list of single-bit nets of an expression and the next position."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, widths)
            bits.extend(part)
        return bits, position + 1
    token = tokens[position]
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    if tokens[position + 1: position + 2] == ["["]:
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
        return [f"{token}[{high}]"], position + 4
    if token in widths:
        high, low = widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 1
    return [token], position + 1


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(strip_comments(handle.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in "(,":
                    module.ports.append(tokens[position])
                position += 1
        position += 2
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    if word != "wire":
                        module.directions[name] = word
                    if span:
                        module.widths[name] = span
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif word == "assign":
                left, position = parse_expression(tokens, position + 1, module.widths)
                right, position = parse_expression(tokens, position + 1, module.widths)
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                cell, name = word, tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        if tokens[position + 3] == ")":
                            bits, position = [], position + 4
                        else:
                            bits, position = parse_expression(tokens, position + 3, module.widths)
                            position += 1
                        pins[pin] = bits
                    else:
                        position += 1
                module.instances.append((cell, name, pins))
                position += 2
        position += 1
    return modules


# Chain tracing

def is_flop(cell):
    return cell.startswith("sg13g2_sdf")


def pass_through(cell):
    """Input pin, output pin and inversion of a cell that only repeats its input."""
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", "X", 0
    if cell.startswith("sg13g2_inv_"):
        return "A", "Y", 1
    return None


class Graph:
    def __init__(self, module):
        self.loads = {}
        self.flops = {}
        for cell, name, pins in module.instances:
            if is_flop(cell):
                self.flops[name] = pins
            through = pass_through(cell)
            if through and through[1] not in pins:
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if through and pin == through[0]:
                        self.loads.setdefault(bit, []).append(("through", pins[through[1]][0], through[2]))
                    elif not through:
                        self.loads.setdefault(bit, []).append((cell, name, pin, len(bits) - 1 - index))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("through", left, 0))

        # A chain end gated by scan_en, such as the layout's scan-out AND gates,
        # passes its chain through while scan_en is held high
        enable = {current for kind, current, inversion in self.reach("scan_en") if kind == "net" and not inversion}
        for cell, name, pins in module.instances:
            if not cell.startswith("sg13g2_and2_") or "X" not in pins:
                continue
            inputs = [pins[pin][0] for pin in ("A", "B") if pin in pins]
            if len(inputs) == 2 and (inputs[0] in enable) != (inputs[1] in enable):
                chain = inputs[1] if inputs[0] in enable else inputs[0]
                self.loads.setdefault(chain, []).append(("through", pins["X"][0], 0))

        # Clock buffers and gates, to find the clock port of each flop
        self.clock_drivers = {}
        for cell, name, pins in module.instances:
            through = pass_through(cell)
            if through and through[1] in pins and through[0] in pins:
                self.clock_drivers[pins[through[1]][0]] = pins[through[0]][0]
            elif "lgcp" in cell and "GCLK" in pins and "CLK" in pins:
                self.clock_drivers[pins["GCLK"][0]] = pins["CLK"][0]
        for left, right in module.assigns:
            self.clock_drivers[left] = right
        self.inputs = {port for port, direction in module.directions.items() if direction == "input"}

    def clock_port(self, flop):
        net = self.flops[flop]["CLK"][0]
        for _ in range(100):
            if net in self.inputs:
                return net
            if net not in self.clock_drivers:
                break
            net = self.clock_drivers[net]
        return f"no port ({net})"

    def reach(self, net):
        """Every load behind buffers, inverters and assigns, with its inversion."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("net", current, inversion))
            for load in self.loads.get(current, []):
                if load[0] == "through":
                    stack.append((load[1], inversion ^ load[2]))
                else:
                    found.append(("pin", load, inversion))
        return found


def trace_chain(graph, index, limit):
    """Follows scan_in[index] from flop to flop until scan_out[index]."""
    net = f"scan_in[{index}]"
    order = []
    inversion = 0
    while True:
        reached = graph.reach(net)
        successors = [(load, extra) for kind, load, extra in reached
                      if kind == "pin" and is_flop(load[0]) and load[2] == "SCD"]
        ends = [extra for kind, load, extra in reached if kind == "net" and load == f"scan_out[{index}]"]
        if len(successors) > 1:
            names = ", ".join(load[1] for load, _ in successors[:4])
            raise RuntimeError(f"chain {index} forks after {len(order)} flops into {names}")
        if successors:
            load, extra = successors[0]
            inversion ^= extra
            order.append(load[1])
            if len(order) > limit:
                raise RuntimeError(f"chain {index} runs past {limit} flops, so it loops")
            net = graph.flops[load[1]]["Q"][0]
            continue
        if ends:
            return order, inversion ^ ends[0]
        where = order[-1] if order else f"scan_in[{index}]"
        raise RuntimeError(f"chain {index} is broken after {len(order)} flops: nothing behind {where} "
                           f"reaches a scan data pin or scan_out[{index}]")


def check_partition_ports(module, graph):
    """Top ports 0 to 15 must reach the partitions' scan ports through buffers alone."""
    problems = []
    partitions = sorted((name, pins) for cell, name, pins in module.instances if cell == PARTITION)
    if len(partitions) != 4:
        problems.append(f"{len(partitions)} instances of {PARTITION}, expected 4")
    for number, (name, pins) in enumerate(partitions):
        scan_in = pins.get("scan_in", [])
        scan_out = pins.get("scan_out", [])
        if len(scan_in) != PARTITION_CHAINS or len(scan_out) != PARTITION_CHAINS:
            problems.append(f"{name}: scan ports not connected as {PARTITION_CHAINS} bits")
            continue
        for chain in range(PARTITION_CHAINS):
            port = 4 * number + chain
            net_in = scan_in[PARTITION_CHAINS - 1 - chain]
            hits = [extra for kind, load, extra in graph.reach(f"scan_in[{port}]")
                    if kind == "pin" and load[1] == name and load[2] == "scan_in" and load[3] == chain]
            if hits != [0]:
                problems.append(f"scan_in[{port}] does not reach {name}.scan_in[{chain}] (net {net_in}) "
                                f"through buffers alone")
            ends = [extra for kind, load, extra in graph.reach(scan_out[PARTITION_CHAINS - 1 - chain])
                    if kind == "net" and load == f"scan_out[{port}]"]
            if ends != [0]:
                problems.append(f"{name}.scan_out[{chain}] does not reach scan_out[{port}] through buffers alone")
            else:
                print(f"port {port:2d}: scan_in and scan_out reach {name} chain {chain}")
    return problems


# Bad inputs for the check's own test

def break_netlist(path, chains, how, out_path):
    """Copies the netlist with one link of the first chain cut, or one flop's scan enable tied low."""
    with open(path) as handle:
        text = handle.read()
    order = chains[min(chains)][0]
    victim = order[len(order) // 2]
    escaped = re.escape(victim)
    match = re.search(escaped + r"\s*\(", text)
    if not match:
        raise RuntimeError(f"cannot find {victim} to break")
    end = text.index(";", match.end())
    pin = "SCD" if how == "link" else "SCE"
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", text[match.end():end])
    if count != 1:
        raise RuntimeError(f"cannot find pin {pin} of {victim}")
    with open(out_path, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])
    print(f"bad input: {out_path}, {pin} of {victim} (flop {len(order) // 2} of chain {min(chains)}) tied low")


# Bench

def write_bench(module, chains, folder, top, stub):
    length = 2 * max(len(order) for order, _ in chains.values()) + EXTRA_BITS
    state = 0xACE1
    rows = []
    for _ in range(length):
        word = 0
        for bit in range(20):
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            word |= (state & 1) << bit
        rows.append(word)
    with open(os.path.join(folder, "scan_in.hex"), "w") as handle:
        handle.write("\n".join(f"{row:05x}" for row in rows) + "\n")

    # scan_out after edge t is the bit taken at edge t - length + 1
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for cycle in range(length):
            value = mask = 0
            for index, (order, inversion) in chains.items():
                first = cycle - len(order) + 1
                if first >= 0:
                    mask |= 1 << index
                    value |= (((rows[first] >> index) & 1) ^ inversion) << index
            handle.write(f"{(value << 20) | mask:010x}\n")

    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1", "por_n": "1'b1"}
    clocks = [name for name in ("clk", "ring_clk") if name in module.directions]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        span = module.widths.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        direction = module.directions[port]
        if direction == "input" and port not in clocks and port != "scan_in":
            lines.append(f"  logic{width} {port} = {held.get(port, '0')};")
        else:
            lines.append(f"  logic{width} {port};")
        connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  localparam int LENGTH = {length};",
        "  logic [19:0] pattern [LENGTH];",
        "  logic [39:0] expected [LENGTH];",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
    ]
    for clock in clocks:
        lines.append(f"  initial begin {clock} = 1'b0; forever #{PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines += [
        "",
        "  // Scan data changes and is sampled on the falling edge, away from the shift edge",
        "  initial begin",
        f"    $readmemh(\"{folder}/scan_in.hex\", pattern);",
        f"    $readmemh(\"{folder}/expected.hex\", expected);",
        "    scan_in = pattern[0];",
        "    for (int cycle = 0; cycle < LENGTH; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < 20; chain++) begin",
        "        if (expected[cycle][chain]) begin",
        "          checked++;",
        "          if (scan_out[chain] !== expected[cycle][20 + chain]) begin",
        "            errors++;",
        "            if (errors <= 20)",
        "              $display(\"MISMATCH chain %0d after shift %0d: scan_out %b, expected %b\",",
        "                       chain, cycle + 1, scan_out[chain], expected[cycle][20 + chain]);",
        "          end",
        "        end",
        "      end",
        "      if (cycle + 1 < LENGTH)",
        "        scan_in = pattern[cycle + 1];",
        "    end",
        "    $display(\"scan shift: %0d bits checked, %0d mismatches\", checked, errors);",
        "    if (errors != 0 || checked == 0)",
        "      $error(\"scan shift failed\");",
        "    else",
        "      $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = os.path.join(folder, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    files = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", model) for model in KIT_MODELS]
    if stub:
        files.append(stub)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")
    return bench, length


def write_stub(module, folder):
    """Black box of the partition, with its scan ports as the top connects them."""
    ports = {}
    for cell, name, pins in module.instances:
        if cell == PARTITION:
            for pin, bits in pins.items():
                ports[pin] = max(ports.get(pin, 0), len(bits))
    lines = [f"module {PARTITION} ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {pin}" if width > 1 else f"  input logic {pin}"
                            for pin, width in sorted(ports.items())))
    lines += [");", "endmodule"]
    path = os.path.join(folder, f"{PARTITION}_box.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {seed}, from the tools' make include")
    parser.add_argument("--break", dest="break_how", choices=["link", "enable"],
                        help="run on a copy of the netlist with one chain link cut or one scan enable tied low")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    if not os.path.isfile(netlist):
        sys.exit(f"FAIL netlist {netlist} not found")
    modules = read_netlist(netlist)
    top = next((name for name in modules if name in ("motion_estimator", PARTITION)), None)
    if top is None:
        sys.exit(f"{netlist}: neither motion_estimator nor {PARTITION} found")
    module = modules[top]
    graph = Graph(module)
    indices = list(TOP_CHAINS) if top == "motion_estimator" else list(range(PARTITION_CHAINS))
    for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in module.directions:
            sys.exit(f"{netlist}: port {name} missing")

    if args.break_how:
        chains = {index: trace_chain(graph, index, len(graph.flops)) for index in indices}
        bad = os.path.join(args.out, f"broken_{args.break_how}.v")
        break_netlist(netlist, chains, args.break_how, bad)
        netlist = bad
        module = read_netlist(netlist)[top]
        graph = Graph(module)

    failures = []
    chains = {}
    for index in indices:
        try:
            order, inversion = trace_chain(graph, index, len(graph.flops))
        except RuntimeError as error:
            failures.append(str(error))
            continue
        chains[index] = (order, inversion)
        clocks = sorted({graph.clock_port(flop) for flop in order})
        print(f"chain {index:2d}: {len(order)} flops on {', '.join(clocks)}, "
              f"{'inverting' if inversion else 'not inverting'}, {order[0]} to {order[-1]}")
        if len(clocks) != 1 or clocks[0] not in ("clk", "ring_clk"):
            failures.append(f"chain {index} is clocked from {', '.join(clocks)}, not from one clock port")
    in_chains = sum(len(order) for order, _ in chains.values())
    print(f"{in_chains} of {len(graph.flops)} scan flops are on the traced chains")
    if not failures and in_chains != len(graph.flops):
        failures.append(f"{len(graph.flops) - in_chains} scan flops are on no chain")

    stub = None
    if top == "motion_estimator":
        failures += check_partition_ports(module, graph)
        stub = write_stub(module, args.out)
    if failures:
        for failure in failures:
            print("FAIL", failure)
        sys.exit(1)

    bench, length = write_bench(module, chains, args.out, top, stub)
    files = os.path.join(args.out, "files.f")
    log = os.path.join(args.out, "scan_shift.log")
    with open(files, "a") as handle:
        handle.write(f"{netlist}\n{bench}\n")
    command = shlex.split(args.simulate.format(files=files, top="scan_shift_tb", seed=1))
    print(f"shifting {length} bits at {PERIOD_NS} ns: {' '.join(command)}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    summary = [line for line in text.splitlines() if "MISMATCH" in line or "scan shift" in line or "PASS" in line]
    print("\n".join(summary[-24:]))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in text:
        print(f"FAIL scan shift simulation, exit {result.returncode}, log {log}")
        print("\n".join(text.splitlines()[-10:]))
        sys.exit(1)
    print(f"PASS scan shift of {len(chains)} chains")


if __name__ == "__main__":
    main()
