#!/usr/bin/env python3
"""Compares the port traces of two RTL trees, run by run and edge by edge."""

import argparse
import os
import sys

DOMAINS = ("clk", "ring_clk")
STATES = set("01xz")


class TraceError(Exception):
    pass


def parse_ports(words, line_number):
    ports = []
    for word in words:
        name, _, width = word.partition(":")
        if not name or not width.isdigit():
            raise TraceError(f"line {line_number}: bad port {word!r}")
        ports.append((name, int(width)))
    return ports


def read_trace(path):
    """Header, per-domain rows and line counts of one trace; raises on any fault."""
    if not os.path.isfile(path):
        raise TraceError("missing")
    if os.path.getsize(path) == 0:
        raise TraceError("empty")

    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise TraceError("last line not ended, so the trace was cut")

    if not lines or lines[0] != "port_trace 1":
        raise TraceError("no 'port_trace 1' line at the top")

    # Header
    outputs = {}
    header = {}
    position = 1
    for domain in DOMAINS:
        for kind in ("outputs", "inputs"):
            if position >= len(lines):
                raise TraceError("header cut short")
            words = lines[position].split()
            if words[:2] != [domain, kind]:
                raise TraceError(f"line {position + 1}: expected the {domain} {kind} header")
            header[(domain, kind)] = lines[position]
            if kind == "outputs":
                outputs[domain] = parse_ports(words[2:], position + 1)
            position += 1

    # Rows, in the order written
    rows = []
    counts = {domain: 0 for domain in DOMAINS}
    last_cycle = {}
    closing = None
    for number, line in enumerate(lines[position:], start=position + 1):
        if closing is not None:
            raise TraceError(f"line {number}: text after the closing line")
        words = line.split()
        if words and words[0] == "end":
            closing = words
            continue
        if len(words) < 2 or words[0] not in outputs:
            raise TraceError(f"line {number}: not a trace row: {line[:60]!r}")
        domain = words[0]
        if not words[1].isdigit():
            raise TraceError(f"line {number}: bad cycle {words[1]!r}")
        cycle = int(words[1])
        if domain in last_cycle and cycle != last_cycle[domain] + 1:
            raise TraceError(f"line {number}: {domain} cycle {cycle} follows {last_cycle[domain]}")
        last_cycle[domain] = cycle

        ports = outputs[domain]
        if "|" not in words:
            raise TraceError(f"line {number}: no '|' before the inputs")
        split = words.index("|")
        values = words[2:split]
        if len(values) != len(ports):
            raise TraceError(f"line {number}: {len(values)} output values for {len(ports)} ports")
        for (name, width), value in zip(ports, values):
            if len(value) != width or not set(value) <= STATES:
                raise TraceError(f"line {number}: {name} value {value!r} is not {width} bits")
        rows.append((domain, cycle, values, words[split + 1:]))
        counts[domain] += 1

    if closing is None:
        raise TraceError("no closing line, so the run did not end or the trace was cut")
    expected = ["end", "clk", str(counts["clk"]), "ring_clk", str(counts["ring_clk"])]
    if closing != expected:
        raise TraceError(f"closing line {' '.join(closing)!r} does not match "
                         f"{counts['clk']} clk and {counts['ring_clk']} ring_clk rows")
    if counts["clk"] == 0 or counts["ring_clk"] == 0:
        raise TraceError("no rows after reset in one of the clock domains")
    return header, outputs, rows, counts


def unknown_bits(rows):
    return sum(value.count("x") + value.count("z") for _, _, values, _ in rows for value in values)


def compare_run(run, reference, candidate, names):
    """Returns (status, message): status 0 equal, 1 a difference, 2 a bad trace."""
    traces = []
    for label, folder in ((names[0], reference), (names[1], candidate)):
        path = os.path.join(folder, f"{run}.trace")
        try:
            traces.append(read_trace(path))
        except TraceError as error:
            return 2, f"FAIL {run}: {label} trace {path}: {error}"

    (header_a, outputs, rows_a, counts_a), (header_b, _, rows_b, counts_b) = traces
    if header_a != header_b:
        return 2, f"FAIL {run}: the two traces name different ports"

    # First difference in time. Both trees see the same clocks, so the rows of
    # the two domains interleave alike until the first output differs.
    first = None
    differing = 0
    for row_a, row_b in zip(rows_a, rows_b):
        domain, cycle, values_a, inputs_a = row_a
        if (row_b[0], row_b[1]) != (domain, cycle):
            return 1, (f"FAIL {run}: {names[0]} has {domain} cycle {cycle} where "
                       f"{names[1]} has {row_b[0]} cycle {row_b[1]}")
        if values_a == row_b[2]:
            continue
        differing += 1
        if first is None:
            port, value_a, value_b = next((port, a, b) for (port, _), a, b
                                          in zip(outputs[domain], values_a, row_b[2]) if a != b)
            inputs = "same inputs" if inputs_a == row_b[3] else "inputs differ too"
            first = (f"FAIL {run}: {domain} cycle {cycle} port {port}: "
                     f"{names[0]} {value_a}, {names[1]} {value_b} ({inputs})")
    if first is not None:
        return 1, f"{first}, {differing} differing edge{'' if differing == 1 else 's'} in all"

    if counts_a != counts_b:
        return 1, (f"FAIL {run}: lengths differ, {names[0]} {counts_a['clk']} clk and "
                   f"{counts_a['ring_clk']} ring_clk cycles, {names[1]} {counts_b['clk']} and "
                   f"{counts_b['ring_clk']}")

    start = {domain: next(cycle for d, cycle, _, _ in rows_a if d == domain) for domain in DOMAINS}
    unknown = unknown_bits(rows_a)
    return 0, (f"PASS {run}: {counts_a['clk']} clk cycles ({start['clk']} to "
               f"{start['clk'] + counts_a['clk'] - 1}) and {counts_a['ring_clk']} ring_clk cycles "
               f"({start['ring_clk']} to {start['ring_clk'] + counts_a['ring_clk'] - 1}) equal, "
               f"{unknown} output bits x or z")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", nargs=2, metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--candidate", nargs=2, metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    names = (arguments.reference[0], arguments.candidate[0])
    worst = 0
    results = {0: 0, 1: 0, 2: 0}
    for run in arguments.runs:
        status, message = compare_run(run, arguments.reference[1], arguments.candidate[1], names)
        print(message)
        results[status] += 1
        worst = max(worst, status)

    # A bad trace outranks a difference, so the negative case cannot pass on one
    print(f"port identity, {names[0]} against {names[1]}: {results[0]} passed, "
          f"{results[1] + results[2]} failed")
    return worst


if __name__ == "__main__":
    sys.exit(main())
