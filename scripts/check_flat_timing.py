#!/usr/bin/env python3
"""Flat timing of the top with its partition copies linked in, and the partition port budgets."""

import argparse
import fnmatch
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from flow_settings import read_settings

# Ports outside the budgets: the clock, and the resets, which both levels bound
# by one period without clock latency
UNBUDGETED = ("clk", "rst_n", "por_n")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def modes_of(config, overrides):
    if overrides:
        return [(name, sdc.split(",")) for name, sdc in (item.split("=", 1) for item in overrides)]
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        fail(f"{config} names no mode")
    return [(mode["name"], mode["sdc"]) for mode in modes]


def port_shares(config):
    """The partition's port entries in order, each with its pattern, modes and top share per direction."""
    with open(config, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    entries = []
    for port in ports:
        shares = {}
        for direction, key in (("input", "input_pct"), ("output", "output_pct")):
            if port.get(key):
                shares[direction] = port[key][1] / 100.0
        if shares:
            entries.append((port["name"], port.get("modes"), shares))
    if not any(name == "*" and "input" in shares and "output" in shares for name, _, shares in entries):
        fail(f"{config} has no input_pct and output_pct for '*' ports")
    return entries


def top_share(entries, port, mode, direction):
    """The first entry that matches the port, mode and direction binds, as in the sign-off limits."""
    for name, modes, shares in entries:
        if fnmatch.fnmatchcase(port, name) and (modes is None or mode in modes) and direction in shares:
            return shares[direction]
    fail(f"no port budget matches {port} ({direction}) in mode {mode}")


def read_results(path):
    results = {"figure": {}, "clock": {}, "reference": {}, "worst": {}, "boundary": [], "port": []}
    if not path.is_file():
        return None
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "figure":
                results["figure"][fields[1]] = float(fields[2])
            elif kind == "clock":
                results["clock"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif kind == "reference":
                results["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), int(fields[5]))
            elif kind == "worst":
                slack = None if fields[3] == "none" else (float(fields[3]), fields[4], fields[5])
                results["worst"][(fields[1], fields[2])] = slack
            elif kind == "boundary":
                results["boundary"].append(fields[1:])
            elif kind == "port":
                results["port"].append(fields[1:])
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            fail(f"{path}:{line_number} is not understood: {line}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="the timing session's command, which takes a Tcl file")
    parser.add_argument("--top", default="motion_estimator")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--partition-parasitics", required=True, help="folder of the partition's CORNER.spef")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("ROLE", "NAME", "LIBS"))
    parser.add_argument("--config", default="signoff/motion_estimator.toml")
    parser.add_argument("--partition-config", default="signoff/candidate_scorer.toml")
    parser.add_argument("--settings", default="flow/top_settings.tcl")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]", help="in place of the configuration's")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds a session may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copies = read_settings(args.settings)["partition_order"]
    modes = modes_of(args.config, args.mode)
    shares = port_shares(args.partition_config)
    out = Path(args.out)
    inputs = [args.top_netlist, args.partition_netlist]
    for role, name, _libs in args.corner:
        inputs += [f"{args.top_parasitics}/{name}.spef", f"{args.partition_parasitics}/{name}.spef"]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # One session for each mode and corner
    sessions = []
    for mode, sdc in modes:
        for role, name, libs in args.corner:
            folder = out / f"{mode}_{role}"
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "results.tsv").unlink(missing_ok=True)
            environment = {
                "FLAT_OUT": str(folder), "FLAT_COPIES": " ".join(copies), "FLAT_LIBS": libs, "FLAT_TOP": args.top,
                "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_PARTITION_NETLIST": args.partition_netlist,
                "FLAT_TOP_SPEF": f"{args.top_parasitics}/{name}.spef",
                "FLAT_PARTITION_SPEF": f"{args.partition_parasitics}/{name}.spef",
                "FLAT_SDC": " ".join(sdc), "FLAT_MODE": mode, "FLAT_CORNER": role,
            }
            sessions.append((mode, role, folder, environment))

    running, finished = [], {}
    queue = list(sessions)
    started = time.time()
    while queue or running:
        while queue and len(running) < args.jobs:
            mode, role, folder, environment = queue.pop(0)
            log = open(folder / "session.log", "w")
            command = shlex.split(args.tool) + ["flow/flat_timing.tcl"]
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       env=os.environ | environment)
            running.append((mode, role, folder, process, log, time.time()))
        for entry in list(running):
            mode, role, folder, process, log, begun = entry
            if process.poll() is None and time.time() - begun > args.timeout:
                process.kill()
                process.wait()
                print(f"{mode} {role}: stopped after {args.timeout:.0f} s")
            if process.poll() is not None:
                log.close()
                finished[(mode, role)] = (process.returncode, time.time() - begun, folder)
                running.remove(entry)
        time.sleep(1)
    print(f"{len(sessions)} sessions in {time.time() - started:.0f} s")

    failures = []
    budgets = {}
    unmeasured = {}
    for mode, role, folder, _environment in sessions:
        code, seconds, _ = finished[(mode, role)]
        results = read_results(folder / "results.tsv")
        if code != 0 or results is None:
            tail = (folder / "session.log").read_text().splitlines()[-5:]
            failures.append(f"{mode} {role}: the session failed ({code}) after {seconds:.0f} s: {' | '.join(tail)}")
            continue
        figures = results["figure"]
        for key in ("setup_slack_ns", "hold_slack_ns", "period_ns", "unannotated_loaded_drivers", "check_setup_lines"):
            if key not in figures:
                fail(f"{folder / 'results.tsv'} has no {key}")
        if figures["check_setup_lines"] > 0:
            failures.append(f"{mode} {role}: unconstrained endpoints, unclocked registers or loops "
                            f"({folder / 'check_setup.txt'})")
        if figures["unannotated_loaded_drivers"] > 0:
            failures.append(f"{mode} {role}: {figures['unannotated_loaded_drivers']:.0f} loaded drivers have no "
                            f"parasitics ({folder / 'unannotated.txt'})")
        # Every path of the flat design is judged. The copies' paths are those
        # that start or end in a copy; the top's own paths neither start nor end in one.
        for key in (("all", "setup"), ("all", "hold"), ("top", "setup"), ("top", "hold")):
            if key not in results["worst"]:
                fail(f"{folder / 'results.tsv'} has no worst {key[0]} {key[1]} path")
        if results["worst"][("all", "setup")] is None or results["worst"][("all", "hold")] is None:
            failures.append(f"{mode} {role}: no timed path in the flat design")
            continue
        for check, key in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns")):
            if abs(results["worst"][("all", check)][0] - figures[key]) > 0.0005:
                failures.append(f"{mode} {role}: the worst {check} path found ({results['worst'][('all', check)][0]:+.4f} "
                                f"ns) is not the design's worst slack ({figures[key]:+.4f} ns)")
        copies_worst = {"setup": None, "hold": None}
        for fields in results["boundary"]:
            direction, check = fields[1], fields[2]
            if direction in ("out_of", "ending_in") and fields[3] != "none":
                slack = float(fields[3])
                if copies_worst[check] is None or slack < copies_worst[check][0]:
                    copies_worst[check] = (slack, fields[4], fields[5])
        if None in copies_worst.values():
            failures.append(f"{mode} {role}: no path starts or ends in a partition copy")
            continue
        if None in (results["worst"][("top", "setup")], results["worst"][("top", "hold")]):
            failures.append(f"{mode} {role}: no path of the top's own")
            continue
        print(f"{mode:<10} {role:<5} setup {copies_worst['setup'][0]:+.3f} ns, hold {copies_worst['hold'][0]:+.3f} ns "
              f"on paths of the copies; {results['worst'][('top', 'setup')][0]:+.3f} and "
              f"{results['worst'][('top', 'hold')][0]:+.3f} ns with the top's own ({seconds:.0f} s)")
        print(f"{'':<16} whole design: setup {results['worst'][('all', 'setup')][0]:+.3f} ns, "
              f"hold {results['worst'][('all', 'hold')][0]:+.3f} ns")
        for check in ("setup", "hold"):
            slack, start, end = results["worst"][("all", check)]
            print(f"{'':<16} worst {check}: {slack:+.3f} ns from {start} to {end}")
            if slack < 0:
                failures.append(f"{mode} {role}: {check} slack {slack:+.3f} ns from {start} to {end}")
        for name, (pin, arrival, mean, count) in sorted(results["reference"].items()):
            print(f"{'':<16} {name} budgets count from {pin} at {arrival:.3f} ns, "
                  f"mean of the top's {count} registers {mean:.3f} ns")

        # Clock arrival at each copy's registers against the top's own
        top_mean = results["clock"]["top"][1]
        arrivals = ", ".join(f"{copy} {results['clock'][copy][1] - top_mean:+.3f}" for copy in copies)
        print(f"{'':<16} mean register clock arrival: top {top_mean:.3f} ns; copies against it: {arrivals}")

        # Worst paths of each copy
        labels = {"into": "top to partition", "out_of": "partition to top", "ending_in": "ending in it"}
        for fields in results["boundary"]:
            copy, direction, check = fields[:3]
            if fields[3] == "none":
                print(f"{'':<16} {copy} {labels[direction]} {check}: no path")
                continue
            slack, start, end = fields[3:6]
            print(f"{'':<16} {copy} {labels[direction]} {check} {float(slack):+.3f} ns from {start} to {end}")

        # Port budgets, at every corner
        period = figures["period_ns"]
        for fields in results["port"]:
            pin, direction = fields[0], fields[1]
            port = pin.split("/", 1)[1].split("[")[0]
            if port in UNBUDGETED:
                continue
            if fields[2] in ("none", "nothing_inside"):
                unmeasured.setdefault(pin, []).append(mode)
                continue
            launch, capture, boundary, slack = fields[2], fields[3], float(fields[4]), float(fields[5])
            if launch != capture:
                unmeasured.setdefault(pin, []).append(mode)
                continue
            if direction == "input":
                top_side, partition_side = boundary, period - boundary - slack
            else:
                top_side, partition_side = period - boundary - slack, boundary
            copy = pin.split("/", 1)[0]
            share = top_share(shares, port, mode, direction)
            for side, spent, allowed in (("top", top_side, share), ("partition", partition_side, 1 - share)):
                key = (mode, role, copy, direction, side)
                ratio = spent / period
                # Budgets differ between ports, so the worst is the one nearest its own budget
                if key not in budgets or ratio - allowed > budgets[key][0] - budgets[key][3]:
                    budgets[key] = (ratio, pin, spent, allowed)

    # Budgets
    if budgets:
        print("port budgets at each corner (the partition's configuration gives each port's top share), "
              "worst port of each copy and side:")
    for (mode, role, copy, direction, side), (ratio, pin, spent, allowed) in sorted(budgets.items()):
        print(f"  {mode:<10} {role:<5} {copy} {direction:<6} {side:<9} {100 * ratio:6.1f}% ({spent:.3f} ns) at {pin}")
        if ratio > allowed:
            failures.append(f"{mode} {role} {pin}: the {side} side takes {100 * ratio:.1f}% of the period, over "
                            f"{100 * allowed:.0f}%")
    # A port that no mode times (a constant, or an output that the top leaves unread) has no budget to spend
    never = sorted(pin for pin, missed in unmeasured.items() if len(set(missed)) == len(modes))
    if never:
        (out / "ports_not_timed.txt").write_text("\n".join(never) + "\n")
        print(f"{len(never)} port pins have no clk-to-clk path in any mode and are not judged, such as "
              f"{', '.join(never[:4])} (all in {out / 'ports_not_timed.txt'})")
    if not budgets:
        failures.append("no port budget was measured")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("flat timing and partition port budgets met")


if __name__ == "__main__":
    main()
