#!/usr/bin/env python3
"""Fan-in cones of registers' data pins in gate netlists, with their gates by type."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|candidate_scorer)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = name
    return cells, drivers


def sequential(master):
    return "df" in master or "dl" in master or "lgcp" in master or not master.startswith("sg13g2_")


def cone(cells, drivers, register, pin):
    """Combinational gates that feed a register's pin, up to registers, macros and ports."""
    if register not in cells:
        sys.exit(f"eco_cones: no register {register}")
    seen = set()
    stack = [cells[register][1][pin]]
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in seen or sequential(cells[name][0]):
            continue
        seen.add(name)
        master, pins = cells[name]
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH, one for each netlist")
    parser.add_argument("--register", action="append", required=True, help="register instance, whose D pin is traced")
    args = parser.parse_args()

    rows = []
    for item in args.netlist:
        label, path = item.split("=", 1)
        cells, drivers = read_netlist(path)
        gates = set()
        for register in args.register:
            gates |= cone(cells, drivers, register, "D")
        kinds = collections.Counter(re.sub(r"^sg13g2_", "", cells[name][0]) for name in gates)
        rows.append((label, len(gates), kinds))

    print("netlist\tgates\tby type")
    for label, count, kinds in rows:
        print(f"{label}\t{count}\t{', '.join(f'{kind} {number}' for kind, number in sorted(kinds.items()))}")


if __name__ == "__main__":
    main()
