#!/usr/bin/env python3
"""Writes short excerpts of the whole sign-off runs: slack and worst paths, static drop and supply current density."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
PATH_LINES = (r"^Startpoint:", r"^Endpoint:", r"^\s+\((?:rising|falling|removal|recovery|setup|hold).*\)$",
              r"^Path Group:", r"^Path Type:", r"data arrival time$", r"data required time$", r"slack \(")
IR_LINES = ("Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
            "Percentage drop")


def fail(message):
    sys.exit(f"reports: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return value


def worst_path(path):
    """The lines of the path with the least slack in a timing report."""
    paths = re.split(r"^(?=Startpoint:)", read_text(path), flags=re.M)[1:]
    if not paths:
        fail(f"{path} holds no path")
    slacks = []
    for text in paths:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
        if not match:
            fail(f"{path}: a path without a slack line")
        slacks.append((float(match.group(1)), text))
    slack, text = min(slacks, key=lambda pair: pair[0])

    # The report prints arrival and required times twice, once in the path and once in the sum
    kept, seen = [], set()
    for line in text.splitlines():
        pattern = next((pattern for pattern in PATH_LINES if re.search(pattern, line)), None)
        if pattern and (pattern not in seen or pattern == PATH_LINES[2]):
            kept.append(line.rstrip())
            seen.add(pattern)
    return slack, kept


# Timing

def timing_excerpt(level, folder):
    report_path = folder / "report.json"
    report = read_report(report_path)
    timing = folder / "timing"
    modes = sorted((entry.name for entry in timing.iterdir() if entry.is_dir()),
                   key=lambda mode: (mode != "func", mode)) if timing.is_dir() else []
    if not modes:
        fail(f"{timing} holds no mode")

    lines = [f"{report['name']} ({level}), {folder}, SIGNOFF {report['verdict']}", "",
             f"{'mode':12}{'corner':20}{'setup (ns)':>12}{'hold (ns)':>12}"]
    paths = []
    for mode in modes:
        corners = {entry.name.split("_")[0]: entry.name for entry in (timing / mode).iterdir() if entry.is_dir()}
        for kind in ("slow", "fast"):
            if kind not in corners:
                fail(f"{timing / mode} has no {kind} corner")
            corner = corners[kind]
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", report_path)
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", report_path)
            lines.append(f"{mode:12}{corner:20}{setup:>+12.3f}{hold:>+12.3f}")
            for check in ("setup", "hold"):
                slack, kept = worst_path(timing / mode / corner / f"{check}.rpt")
                paths += ["", f"{mode}, {corner}, worst {check} path ({slack:+.4f} ns in {check}.rpt):"]
                paths += [f"    {line.strip()}" for line in kept]
    return "\n".join(lines + paths) + "\n"


# Static drop

def drop_excerpt(runs):
    lines = []
    for level, folder in runs:
        report_path = folder / "report.json"
        report = read_report(report_path)
        items = {entry["name"]: entry for entry in report["checks"].get("ir", {}).get("items", [])}
        lines.append(f"{report['name']} ({level}), {folder}")
        for rail in RAILS:
            entry = items.get(f"drop/{rail}")
            if entry is None:
                fail(f"{report_path} has no ir item drop/{rail}")
            lines.append(f"  {rail}: {entry['status']}, {entry['text']}")
            log = read_text(folder / "ir" / f"{rail}.log")
            for name in IR_LINES:
                match = re.search(rf"^{name}\s*:\s*(.+)$", log, re.M)
                if not match:
                    fail(f"{folder / 'ir' / rail}.log has no '{name}' line")
                lines.append(f"    {name:18} {match.group(1).strip()}")
        lines.append("")
    return "\n".join(lines)


# Current density

def current_excerpt(checks, runs):
    path = checks / "check-current-density.log"
    text = read_text(path)
    lines = []
    for level, folder in runs:
        named = re.search(rf"check_current_density\.py --level {level} --run (\S+)", text)
        if not named:
            fail(f"{path} holds no run of the {level}")
        if os.path.normpath(named.group(1)) != os.path.normpath(str(folder)):
            fail(f"{path} checked {named.group(1)} for the {level}, not {folder}")
        start = re.search(rf"^{level} VDD: \d+ pieces read", text, re.M)
        if not start:
            fail(f"{path} has no currents of the {level}")
        end = re.search(r"^(?:partition|top) VDD: \d+ pieces read", text[start.end():], re.M)
        part = text[start.start():start.end() + end.start()] if end else text[start.start():]
        table = re.search(r"^layer\s+limit.*\n(?:\S+\s+[\d.].*\n)+", part, re.M)
        verdict = re.search(rf"^(?:{level} current density .*|FAIL .*)$", part, re.M)
        if not table or not verdict:
            fail(f"{path} has no table or verdict for the {level}")
        pieces = re.findall(rf"^{level} (?:VDD|VSS): .*$", part, re.M)
        lines += [f"{level}, {folder} (the ratio is the worst piece against 70% of the layer's DC limit)"]
        lines += pieces + table.group(0).rstrip().splitlines() + [verdict.group(0), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER")
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    runs = []
    for entry in args.run:
        level, _, folder = entry.partition("=")
        if not folder:
            fail(f"--run {entry}: give LEVEL=FOLDER")
        runs.append((level, Path(folder)))

    excerpts = {f"timing_{level}.txt": timing_excerpt(level, folder) for level, folder in runs}
    excerpts["ir_drop.txt"] = drop_excerpt(runs)
    excerpts["current_density.txt"] = current_excerpt(args.checks, runs)

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in excerpts.items():
        (args.out / name).write_text(text)
        print(f"reports: {args.out / name}")


if __name__ == "__main__":
    main()
