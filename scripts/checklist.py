#!/usr/bin/env python3
"""Writes the sign-off checklist record from both levels' whole sign-off runs and the project's checks."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNER_KINDS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")

# Targets that no limits file holds, release 1.2's unless an option gives another
LATENCY_LIMIT_CYCLES = 80
UTILIZATION_POINTS = 3
OUTLINE_RATIO = (1.9, 2.3)
CHANNEL_LIMIT_UM = 30.0
TAPS_PER_RAIL = 6
DROP_SHARE_PCT = 2.0
POWER_MARGIN = 1.25

# The winner is registered three cycles after score_valid leaves the partition
WINNER_STAGES = 3

# The project's checks
CHECK_NAMES = ("check-flat-timing", "check-current-density", "check-decap-spares", "check-partition-fill",
               "check-floorplans", "scan-check", "x-check", "bist-faults")


def fail(message):
    sys.exit(f"checklist: {message}")


@dataclass
class Row:
    target: str
    level: str
    limit: str
    figure: str | None
    run: str
    passed: bool
    reason: str = ""
    source: str = ""

    @property
    def result(self):
        return "pass" if self.passed and self.figure is not None else "open"


@dataclass
class Level:
    name: str
    run: str
    commit: str
    report: dict
    limits: dict
    config: dict
    modes: list = field(default_factory=list)
    missing: str = ""

    @property
    def design(self):
        return self.report["name"]

    def entries(self, *keys):
        """Entries of a list in the locked limits first, then in the project's configuration."""
        found = []
        for source in (self.limits, self.config):
            node = source
            for key in keys:
                node = node.get(key, {} if key != keys[-1] else [])
            found.extend(node)
        return found


# Inputs

def read_toml(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")


def read_config(path, commit, modes=True):
    config = read_toml(path)
    include = config.get("include")
    if not include:
        fail(f"{path} includes no locked limits")
    limits_path = path.resolve().parent.parent / include
    limits = read_toml(limits_path)

    # The run was judged against the committed limits, so a changed copy would misstate them
    shown = subprocess.run(["git", "show", f"{commit}:{include}"], capture_output=True)
    if shown.returncode != 0:
        fail(f"no {include} at commit {commit}: {shown.stderr.decode().strip()}")
    if shown.stdout != limits_path.read_bytes():
        fail(f"{limits_path} differs from {include} at commit {commit}, so the runs were judged against other limits")

    if modes and not config.get("mode"):
        fail(f"{path} has no [[mode]]")
    return limits, config


def read_report(path, name):
    """A run's report and "", or an empty report and the reason that the run's report could not be read,
    which leaves the level's rows open."""
    empty = {"name": name, "verdict": "not read", "figures": {}, "checks": {}}
    if not path.is_file():
        return empty, f"{path} is missing"
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return empty, f"{path} is not JSON: {error}"
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            return empty, f"{path} has no '{key}'"
    return report, ""


def read_pending(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pending = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()
    return pending


def read_log(folder, name, marker, unread):
    """A check's log, which must hold its marker line to count as read; else "" and the reason in unread."""
    path = folder / f"{name}.log"
    if not path.is_file():
        unread[name] = f"{path} is missing"
        return ""
    text = path.read_text()
    if not re.search(marker, text, re.M):
        unread[name] = f"{path} has no line matching '{marker}'"
        return ""
    return text


def read_summary(folder, unread):
    path = folder / "checks_summary.txt"
    results = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            match = re.match(r"^(\S+)\s+(PASS|FAIL)\s+\d+ s\s", line)
            if match:
                results[match.group(1)] = match.group(2) == "PASS"
    for name in CHECK_NAMES:
        if name not in results:
            unread[name] = f"{path} has no line for {name}" if path.is_file() else f"{path} is missing"
    return results


# Package constants

TOKEN = re.compile(r"\s*(?:(\d+)|([A-Za-z_]\w*)|(==|!=|<=|>=|[-+*/%()<>?:])|(\S))")


def tokens(text, where):
    found = []
    for number_text, name, operator, other in TOKEN.findall(text):
        if other:
            fail(f"{where}: cannot evaluate '{text}' (at '{other}')")
        found.append(int(number_text) if number_text else name or operator)
    return found


def package_constant(path, name):
    """A localparam of the package, evaluated from its expression and the constants that it names. Only
    integer arithmetic, comparisons and the conditional operator are taken, so any other construct fails."""
    text = path.read_text()
    expressions = dict(re.findall(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text, re.M))
    values = {}

    def value(wanted, chain):
        if wanted in values:
            return values[wanted]
        if wanted in chain:
            fail(f"{path}: {wanted} is defined through itself")
        if wanted not in expressions:
            fail(f"{path} sets no {wanted}" + (f" (needed by {chain[-1]})" if chain else ""))
        where = f"{path}: {wanted}"
        parts = tokens(expressions[wanted], where)
        position = 0

        def peek():
            return parts[position] if position < len(parts) else None

        def take(expected=None):
            nonlocal position
            token = peek()
            if token is None or (expected is not None and token != expected):
                fail(f"{where}: cannot evaluate '{expressions[wanted].strip()}'")
            position += 1
            return token

        def conditional():
            test = comparison()
            if peek() != "?":
                return test
            take("?")
            chosen = conditional()
            take(":")
            other = conditional()
            return chosen if test else other

        def comparison():
            left = sum_of_terms()
            if peek() in ("==", "!=", "<", ">", "<=", ">="):
                operator = take()
                right = sum_of_terms()
                return int({"==": left == right, "!=": left != right, "<": left < right, ">": left > right,
                            "<=": left <= right, ">=": left >= right}[operator])
            return left

        def sum_of_terms():
            total = term()
            while peek() in ("+", "-"):
                total = total + term() if take() == "+" else total - term()
            return total

        def term():
            product = unary()
            while peek() in ("*", "/", "%"):
                operator = take()
                right = unary()
                if operator == "*":
                    product *= right
                    continue
                if right == 0:
                    fail(f"{where}: division by zero")
                # SystemVerilog's integer division truncates toward zero
                quotient = abs(product) // abs(right) * (1 if (product < 0) == (right < 0) else -1)
                product = quotient if operator == "/" else product - quotient * right
            return product

        def unary():
            if peek() == "-":
                take()
                return -unary()
            token = take()
            if token == "(":
                inner = conditional()
                take(")")
                return inner
            if isinstance(token, int):
                return token
            if isinstance(token, str) and re.fullmatch(r"[A-Za-z_]\w*", token):
                return value(token, chain + [wanted])
            fail(f"{where}: cannot evaluate '{expressions[wanted].strip()}'")

        result = conditional()
        if peek() is not None:
            fail(f"{where}: cannot evaluate '{expressions[wanted].strip()}'")
        values[wanted] = result
        return result

    return value(name, [])


def score_latency(path):
    if not path.is_file():
        fail(f"{path} is missing")
    latency = package_constant(path, "SCORE_LATENCY")
    if latency <= 0:
        fail(f"{path}: SCORE_LATENCY is {latency}")
    return latency


# Report access

def check(level, name):
    checks = level.report["checks"]
    if name not in checks:
        if level.missing:
            return {"status": "not run", "items": [], "notes": []}
        fail(f"the report of run {level.run} has no check '{name}'")
    return checks[name]


def item(level, check_name, name):
    for entry in check(level, check_name)["items"]:
        if entry["name"] == name:
            return entry
    return None


def figure(level, name):
    value = level.report["figures"].get(name)
    return value if isinstance(value, (int, float)) else None


def clean(text):
    """Item text without the run's own folders, which lie outside the repository."""
    return re.sub(r"(?:^|[;,]?\s+)(?:see |markers in )?/\S+", "", text).strip()


def item_row(level, target, limit, check_name, item_name):
    entry = item(level, check_name, item_name)
    if entry is None:
        return Row(target, level.name, limit, None, level.run, False, f"no item {check_name}/{item_name}")
    passed = entry["status"] == "pass"
    return Row(target, level.name, limit, clean(entry["text"]), level.run, passed,
               entry.get("pending", "" if passed else clean(entry["text"])))


def items_row(level, target, limit, check_name, pattern, describe):
    entries = [entry for entry in check(level, check_name)["items"] if fnmatch.fnmatchcase(entry["name"], pattern)]
    if not entries:
        return Row(target, level.name, limit, None, level.run, False, f"no item {check_name}/{pattern}")
    failed = [entry for entry in entries if entry["status"] != "pass"]
    reason = "; ".join(entry.get("pending", clean(entry["text"])) for entry in failed)
    return Row(target, level.name, limit, describe(entries), level.run, not failed, reason)


# Timing

def corners_of(level, mode):
    corners = {}
    for key in level.report["figures"]:
        match = re.fullmatch(rf"setup_slack_{mode}_(\w+?)_ns", key)
        if match:
            corners[match.group(1).split("_")[0]] = match.group(1)
    return corners


def periods(level, mode):
    parts = []
    for clock in level.entries("timing", "clock"):
        if mode in clock.get("modes", [mode]):
            name = "every clock" if clock["name"] == "*" else clock["name"]
            parts.append(f"{name} at {clock['period_ns']:g} ns")
    return ", ".join(parts)


def slack_row(level, mode, corner_kind, kind):
    limit = f"at least 0 ns, {periods(level, mode)}"
    target = f"{kind}, {mode}, {corner_kind} corner"
    corner = corners_of(level, mode).get(corner_kind)
    value = figure(level, f"{kind}_slack_{mode}_{corner}_ns") if corner else None
    if value is None:
        return Row(target, level.name, limit, None, level.run, False, f"no {kind} slack for {mode} at {corner_kind}")
    entries = [entry for entry in check(level, "slack")["items"]
               if entry["name"] in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}")]
    failed = [entry for entry in entries if entry["status"] != "pass"]
    reason = "; ".join(entry.get("pending", clean(entry["text"])) for entry in failed)
    if value < 0 and not reason:
        reason = f"{value:+.3f} ns"
    return Row(target, level.name, limit, f"{value:+.3f} ns", level.run, value >= 0 and not failed, reason)


def timing_rows(level):
    rows = []
    for mode in level.modes:
        rows += [slack_row(level, mode, kind, "setup") for kind in CORNER_KINDS]
        rows.append(slack_row(level, mode, "fast", "hold"))
    return rows


# Port budgets

def budget_text(port, direction):
    if f"{direction}_ns" in port:
        against = " from the clock pin" if port.get("against") == "pin" else ""
        return f"{port['name']} {port[f'{direction}_ns'][1]:g} ns{against}"
    if f"{direction}_pct" in port:
        return f"{port['name']} {port[f'{direction}_pct'][1]:g}%"
    return None


def sdc_rows(level):
    rows = []
    for mode in level.modes:
        for direction in ("input", "output"):
            budgets = [budget_text(port, direction) for port in level.entries("timing", "port")
                       if mode in port.get("modes", [mode])]
            budgets = [text for text in budgets if text]
            limit = "outside delay of at least " + ", ".join(budgets) if budgets else "no budget"
            rows.append(item_row(level, f"{direction} delays at the ports, {mode}", limit,
                                 "sdc", f"{direction}_delay/{mode}"))
    return rows


def top_share(entries, port, mode, direction):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode]) \
                and f"{direction}_pct" in entry:
            return entry[f"{direction}_pct"][1]
    return None


def flat_timing_rows(text, partition, run, pending):
    rows = []
    results = re.findall(r"^(\w+)\s+(slow|typ|fast)\s+setup ([+-][\d.]+) ns, hold ([+-][\d.]+) ns on paths of the "
                         r"copies; ([+-][\d.]+) and ([+-][\d.]+) ns with the top's own", text, re.M)
    failures = re.findall(r"^FAIL (\w+) (slow|typ|fast): (.*)$", text, re.M)
    over_budget = re.findall(r"^FAIL (\w+) (slow|typ|fast) (\S+): the (top|partition) side takes (.*)$", text, re.M)
    for mode in partition.modes:
        for kind in ("slow", "fast"):
            target = f"flat timing, {mode}, {kind} corner"
            limit = "at least 0 ns on every path of the flat design"
            found = [result for result in results if result[0] == mode and result[1] == kind]
            if not found:
                rows.append(Row(target, "both", limit, None, run, False, "not in the flat-timing log"))
                continue
            setup, hold, top_setup, top_hold = (float(value) for value in found[0][2:])
            missed = [message for failed_mode, failed_corner, message in failures
                      if failed_mode == mode and failed_corner == kind]
            passed = min(setup, hold, top_setup, top_hold) >= 0 and not missed
            reason = "" if passed else pending.get("flat_timing", "; ".join(missed) or "negative slack")
            rows.append(Row(target, "both", limit,
                            f"setup {setup:+.3f} ns, hold {hold:+.3f} ns on the copies' paths, {top_setup:+.3f} "
                            f"and {top_hold:+.3f} ns with the top's own", run, passed, reason))

    budgets = re.findall(r"^\s+(\w+)\s+(slow|typ|fast)\s+(u_scorer_\d+)\s+(input|output)\s+(partition|top)\s+"
                         r"([\d.]+)% \(([\d.]+) ns\) at (\S+)", text, re.M)
    entries = partition.entries("timing", "port")
    for mode in partition.modes:
        for corner, side in [(corner, side) for corner in ("slow", "fast") for side in ("top", "partition")]:
            target = f"partition port budgets, {side} side, {mode}, {corner} corner"
            found = [budget[:1] + budget[2:] for budget in budgets
                     if budget[0] == mode and budget[1] == corner and budget[4] == side]
            scan, other = (top_share(entries, name, mode, "input") for name in ("scan_in[0]", "blk_x[0]"))
            if scan is None or other is None:
                fail(f"no port budget of {partition.design} names its scan or block pins in {mode}")
            if side == "partition":
                scan, other = 100 - scan, 100 - other
            limit = f"at most {other:g}% of the period" + (f" ({scan:g}% on the scan pins)" if scan != other else "")
            if not found:
                rows.append(Row(target, "both", limit, None, run, False, "not in the flat-timing log"))
                continue
            worst, worst_ratio, over = None, -1.0, []
            for _, _, direction, _, percent, delay, pin in found:
                share = top_share(entries, pin.split("/", 1)[1], mode, direction)
                if share is None:
                    fail(f"no port budget of {partition.design} names {pin} in {mode}")
                allowed = share if side == "top" else 100 - share
                ratio = float(percent) / allowed
                if ratio > 1:
                    over.append(f"{pin} {percent}%")
                if ratio > worst_ratio:
                    worst, worst_ratio = (pin, percent, delay, allowed), ratio
            missed = [f"{pin} {message}" for failed_mode, failed_corner, pin, failed_side, message in over_budget
                      if failed_mode == mode and failed_corner == corner and failed_side == side]
            passed = not over and not missed
            reason = "" if passed else pending.get("port_budgets", "; ".join(over + missed))
            rows.append(Row(target, "both", limit, f"{worst[1]}% ({worst[2]} ns) at {worst[0]}, against {worst[3]:g}%",
                            run, passed, reason))
    return rows


# Rate

GOAL_NAMES = {"blocks_per_us": "throughput (blocks/us)", "qhd_frames_per_s": "QHD frame rate (frames/s)",
              "die_area_um2": "die area (um2)",
              "cells_moved": "cells moved by the ECO", "cells_added": "cells added by the ECO",
              "cells_removed": "cells removed by the ECO", "cells_resized": "cells resized by the ECO",
              "nets_rerouted": "nets routed again by the ECO"}
FROZEN_FIGURES = {"cells_moved", "cells_added", "cells_removed", "cells_resized", "nets_rerouted"}
RATE_FIGURES = {"blocks_per_us", "qhd_frames_per_s"}


def number(value):
    return f"{value:,.0f}" if abs(value) >= 1000 else f"{value:.4g}"


def goal_rows(level, names):
    rows = []
    for source, goals in (("specification", level.limits.get("goal", [])), ("goal", level.config.get("goal", []))):
        for goal in goals:
            name = goal["figure"]
            if name not in names:
                continue
            target = GOAL_NAMES.get(name, name)
            bounds = [f"at least {number(goal['min'])}"] if "min" in goal else []
            bounds += [f"at most {number(goal['max'])}"] if "max" in goal else []
            limit = " and ".join(bounds) + (" (implementation goal)" if source == "goal" else "")
            value = figure(level, name)
            if value is None:
                rows.append(Row(target, level.name, limit, None, level.run, False, f"no figure {name}"))
                continue
            passed = goal.get("min", value) <= value <= goal.get("max", value)
            judged = [entry for entry in check(level, "goals")["items"] if entry["name"] == name]
            failed = [entry for entry in judged if entry["status"] != "pass"]
            reason = "; ".join(entry.get("pending", clean(entry["text"])) for entry in failed)
            rows.append(Row(target, level.name, limit, number(value), level.run, passed and not failed,
                            reason or ("" if passed else number(value))))
    return rows


def goal_names(levels):
    return {goal["figure"] for level in levels for goal in level.limits.get("goal", []) + level.config.get("goal", [])}


def latency_row(level, latency, stages, latency_limit):
    runs = [entry for entry in check(level, "bench")["items"] if entry["name"].startswith("run/")]
    passed = [entry for entry in runs if entry["status"] == "pass"]
    limit = f"at most {latency_limit} cycles from a block's first window read to its winner"
    if not runs:
        return Row("winner latency", level.name, limit, None, level.run, False, "no bench runs")
    cycles = latency + stages
    ok = len(passed) == len(runs) and cycles <= latency_limit
    return Row("winner latency", level.name, limit,
               f"{cycles} cycles on every block, asserted in every bench run ({len(passed)} of {len(runs)} pass)",
               level.run, ok, "" if ok else "a bench run fails" if len(passed) < len(runs)
               else f"{cycles} cycles, over the limit of {latency_limit}")


# Size and floorplan

def cells_row(level):
    entry = item(level, "size", "cells")
    match = re.match(r"(\d+) cells \(at most (\d+)\).*?(\d+) planned", entry["text"]) if entry else None
    if not match:
        return Row("cells", level.name, "1.5 times the planned cells", None, level.run, False, "no size/cells item")
    synth = figure(level, "synth_cells")
    after = f" ({synth:,} after synthesis)" if synth is not None else ""
    return Row("cells", level.name, f"at most {int(match.group(2)):,} ({int(match.group(3)):,} planned)",
               f"{int(match.group(1)):,} without buffers and ties{after}", level.run,
               entry["status"] == "pass", entry.get("pending", ""))


def split_floorplans(text):
    """The partition's and the top's parts of the floorplan log."""
    if not text:
        return "", ""
    start = re.search(r"^die [\d.]+ x", text, re.M)
    if not start:
        fail("the floorplan log has no top outline line")
    return text[:start.start()], text[start.start():]


def floorplan_rows(text, run, outline_ratio):
    rows = []
    partition_text, top_text = split_floorplans(text)
    partition_met = "floorplan and scan targets met" in partition_text
    top_met = "floorplan and scan targets met" in top_text

    match = re.search(r"^utilization ([\d.]+)% of .* \(target (\d+)%\)", partition_text, re.M)
    limit = f"target within {UTILIZATION_POINTS} points"
    if match:
        limit = f"{match.group(2)}%, within {UTILIZATION_POINTS} points"
        value = float(match.group(1))
        ok = abs(value - float(match.group(2))) <= UTILIZATION_POINTS and partition_met
        rows.append(Row("utilization", "partition", limit, f"{value:.1f}%", run, ok, "" if ok else "off target"))
    else:
        rows.append(Row("utilization", "partition", limit, None, run, False, "not in the floorplan log"))

    match = re.search(r"^die ([\d.]+) x ([\d.]+) um \(([\d.]+):1\)", top_text, re.M)
    limit = f"near 2:1 ({outline_ratio[0]} to {outline_ratio[1]})"
    if match:
        ratio = float(match.group(1)) / float(match.group(2))
        ok = outline_ratio[0] <= ratio <= outline_ratio[1]
        rows.append(Row("outline", "top", limit, f"{match.group(1)} x {match.group(2)} um ({ratio:.2f}:1)", run, ok,
                        "" if ok else "outline ratio"))
    else:
        rows.append(Row("outline", "top", limit, None, run, False, "not in the floorplan log"))

    match = re.search(r"^arms ([\d.]+) um at least, channels ([\d.]+) um at most, strip ([\d.]+) um", top_text, re.M)
    limit = f"at most {CHANNEL_LIMIT_UM:g} um"
    if match:
        ok = float(match.group(2)) <= CHANNEL_LIMIT_UM and top_met
        rows.append(Row("channels between the partitions", "top", limit,
                        f"{match.group(2)} um (arms {match.group(1)} um, strip {match.group(3)} um)", run, ok,
                        "" if ok else "channels"))
    else:
        rows.append(Row("channels between the partitions", "top", limit, None, run, False, "not in the floorplan log"))

    for level, part, pattern, limit, met in (
            ("partition", partition_text, r"^(\d+) signal pins checked against the west edge, southern half",
             "west edge, southern half", partition_met),
            ("top", top_text, r"^(\d+) signal pins checked against their edges",
             "the fetch port, pixels and clock west, vectors east, ring north, test south", top_met)):
        match = re.search(pattern, part, re.M)
        figure_text = f"{match.group(1)} signal pins on their edges" if match else None
        failures = re.findall(r"^FAIL (pin .*)$", part, re.M)
        rows.append(Row("pin edges", level, limit, figure_text, run, bool(match) and met and not failures,
                        "; ".join(failures)))
    return rows


def chain_lengths(text):
    partition_text, top_text = split_floorplans(text)
    lengths = {}
    for level, part in (("partition", partition_text), ("top", top_text)):
        lengths[level] = [(int(chain), int(flops))
                          for chain, flops in re.findall(r"^chain (\d+): (\d+) flops on \['\w+'\]", part, re.M)]
    return lengths


def layer_row(level):
    top_layer = level.limits.get("routing", {}).get("top_layer")
    limit = f"signal routing up to {top_layer}" if top_layer else "no top layer in the locked limits"
    used = [layer for layer in LAYERS if (figure(level, f"wire_length_{layer}_um") or 0) > 0]
    entry = item(level, "routing", "top_layer")
    if not top_layer or not used or entry is None:
        return Row("routing layers", level.name, limit, None, level.run, False, "no wire lengths or routing item")
    ok = LAYERS.index(used[-1]) <= LAYERS.index(top_layer) and entry["status"] == "pass"
    return Row("routing layers", level.name, limit, f"wires on {used[0]} to {used[-1]}; {clean(entry['text'])}",
               level.run, ok, entry.get("pending", ""))


def supply_rows(level):
    supply_layer = level.limits.get("routing", {}).get("top_supply_layer")
    rows = [item_row(level, "supply layers", f"supply up to {supply_layer}", "routing", "top_supply_layer")]
    fed = [item(level, "grid", f"fed/{rail}") for rail in RAILS]
    fed_ok = all(entry and entry["status"] == "pass" for entry in fed)
    sources = level.config.get("power", {}).get("sources", {})
    width = figure(level, "die_width_um")
    if sources and not width:
        rows.append(Row("supply taps", level.name, f"{TAPS_PER_RAIL} a rail on {supply_layer}", None, level.run,
                        False, "no die width"))
    elif sources:
        counts = {rail: len(sources.get(rail, [])) for rail in RAILS}
        layers = {point[0] for rail in RAILS for point in sources.get(rail, [])}
        places = sorted({point[1] for rail in RAILS for point in sources.get(rail, [])})
        height = figure(level, "die_height_um") or 0
        halves = [sum(point[2] > height / 2 for point in sources.get(rail, [])) for rail in RAILS]
        limit = f"{TAPS_PER_RAIL} a rail on {supply_layer}, north and south, at a sixth, a half and five sixths"
        spread = all(min(abs(place / width - share) for share in (1 / 6, 1 / 2, 5 / 6)) < 0.01 for place in places)
        ok = all(count == TAPS_PER_RAIL for count in counts.values()) and layers == {supply_layer} and fed_ok \
            and all(north == TAPS_PER_RAIL // 2 for north in halves) and bool(spread)
        fractions = ", ".join(f"{place:g} um ({place / width:.3f})" for place in places)
        rows.append(Row("supply taps", level.name, limit,
                        f"{counts['VDD']} VDD and {counts['VSS']} VSS on {', '.join(sorted(layers))} at x = {fractions}",
                        level.run, ok, "" if ok else "taps or grid"))
    else:
        notes = " ".join(check(level, "ir")["notes"])
        match = re.search(r"VDD over its (\d+) pin shapes on (\w+); VSS over its (\d+) pin shapes on (\w+)", notes)
        limit = f"supply pins on {supply_layer}, fed by the top"
        if match:
            ok = match.group(2) == match.group(4) == supply_layer and fed_ok
            rows.append(Row("supply pins", level.name, limit,
                            f"{match.group(1)} VDD and {match.group(3)} VSS pin shapes on {match.group(2)}",
                            level.run, ok, "" if ok else "supply pins"))
        else:
            rows.append(Row("supply pins", level.name, limit, None, level.run, False, "not in the ir check's notes"))
    return rows


# Power grid

def drop(level, rail):
    entry = item(level, "ir", f"drop/{rail}")
    if entry is None:
        return None
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", entry["text"])
    if not match:
        fail(f"run {level.run}: unread ir item '{entry['text']}'")
    return entry, float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)


def ir_rows(level):
    rows = []
    limit_pct = level.limits.get("limits", {}).get("ir_drop_pct")
    limit = f"at most {limit_pct:g}% at the workload's power" if limit_pct else "no limit in the locked limits"
    for rail in RAILS:
        found = drop(level, rail)
        if found is None or limit_pct is None:
            rows.append(Row(f"static drop, {rail}", level.name, limit, None, level.run, False, "no ir item"))
            continue
        entry, percent, _, millivolts, where = found
        ok = entry["status"] == "pass" and percent <= limit_pct
        rows.append(Row(f"static drop, {rail}", level.name, limit, f"{percent:.3f}% ({millivolts:.2f} mV) at {where}",
                        level.run, ok, entry.get("pending", "")))
    return rows


def current_rows(text, run):
    rows = []
    parts = re.split(r"^(?=(?:partition|top) VDD: \d+ pieces read)", text, flags=re.M)
    for level in ("partition", "top"):
        part = next((chunk for chunk in parts if chunk.startswith(f"{level} VDD:")), "")
        table = re.findall(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(VDD|VSS) \(([\d., ]+)\)",
                           part, re.M)
        limit = "70% of the LEF's DC limits on every layer"
        if not table:
            rows.append(Row("current density", level, limit, None, run, False, "not in the current-density log"))
            continue
        worst = max(table, key=lambda line: float(line[4]))
        missing = re.findall(r"^\w+ (?:VDD|VSS): \d+ pieces read, (\d+) not found", part, re.M)
        met = re.search(rf"^{level} current density within 70% of the DC limits on every layer", part, re.M)
        ok = bool(met) and float(worst[4]) <= 1 and all(count == "0" for count in missing)
        rows.append(Row("current density", level, limit,
                        f"{float(worst[4]):.3f} of the 70% bar, {worst[0]} {worst[6]} at ({worst[7]}); "
                        f"{float(worst[5]):.3f} at 1.25 times the power", run, ok,
                        "" if ok else "; ".join(re.findall(r"^FAIL (.*)$", part, re.M)) or "over the bar"))
    return rows


def decap_spare_rows(text, run):
    rows = []
    for level in ("partition", "top"):
        met = re.search(rf"^{level} decap and spare targets met", text, re.M) is not None
        failures = re.findall(rf"^FAIL ({level} .*)$", text, re.M)
        judged = met or bool(failures)
        match = re.search(rf"^{level} decap (\d+) cells, (\d+) um2, ([\d.]+)% of (\d+) um2 .*\(limit ([\d.]+)%\)",
                          text, re.M)
        if match:
            missed = "; ".join(failure for failure in failures if "decap" in failure)
            ok = judged and not missed and float(match.group(3)) >= float(match.group(5))
            rows.append(Row("decap", level, f"at least {match.group(5)}% of the cell area",
                            f"{match.group(3)}% ({int(match.group(2)):,} um2 of {int(match.group(4)):,} um2)", run, ok,
                            "" if ok else missed or "decap under the limit"))
        else:
            rows.append(Row("decap", level, "3% of the cell area", None, run, False, "not in the decap log"))
        share = re.search(rf"^{level} spares (\d+) (?:free )?cells in (\d+) groups.*?([\d.]+)% of (\d+) instances "
                          r"\(limit ([\d.]+)%\)", text, re.M)
        in_use = re.search(rf"^{level} spares .*, (\d+) in use\)", text, re.M)
        reach = re.search(rf"^{level} farthest of (\d+) flops from a spare group: ([\d.]+) um \(.*\), limit ([\d.]+) um",
                          text, re.M)
        if share and reach:
            missed = "; ".join(failure for failure in failures if "decap" not in failure)
            ok = judged and not missed and float(share.group(3)) >= float(share.group(5)) \
                and float(reach.group(2)) <= float(reach.group(3))
            rows.append(Row("spare cells", level,
                            f"at least {share.group(5)}% of the instances, every flop within {reach.group(3)} um",
                            f"{share.group(3)}% ({share.group(1)} {'free ' if in_use else ''}cells in {share.group(2)} groups"
                            f"{f', {in_use.group(1)} in use' if in_use else ''}), farthest flop "
                            f"{reach.group(2)} um", run, ok, "" if ok else missed or "spares under the limit"))
        else:
            rows.append(Row("spare cells", level, "2% of the instances, 150 um", None, run, False,
                            "not in the decap and spares log"))
    return rows


# Physical verification

def partition_fill_rows(text, run):
    rules = re.findall(r"^(\S+)\s+(\S+)\s+(whole partition|window at \([\d, ]+\))\s+([\d.]+)% (>=|<=) ([\d.]+)%",
                       text, re.M)
    met = re.search(r"^the partition meets the kit's density rules on every layer it owns", text, re.M)
    if not rules:
        return [Row("fill density", "partition", "the kit's density rules", None, run, False,
                    "not in the partition fill log")]

    def margin(rule):
        density, bound = float(rule[3]), float(rule[5])
        return density - bound if rule[4] == ">=" else bound - density

    tightest = min(rules, key=margin)
    held = sum(margin(rule) >= 0 for rule in rules)
    ok = bool(met) and held == len(rules)
    return [Row("fill density", "partition", "the kit's density rules",
                f"{held} of {len(rules)} rules met, closest {tightest[0]} {tightest[1]} {tightest[3]}% "
                f"({tightest[4]} {tightest[5]}%)", run, ok,
                "" if ok else "; ".join(re.findall(r"^FAIL (.*)$", text, re.M)))]


def top_fill_row(top):
    entry = item(top, "drc", "deck")
    density = top.limits.get("decks", {}).get("density") or top.config.get("decks", {}).get("density")
    if not (entry and density and "density" in entry["text"]):
        return Row("fill density", "top", "the kit's density rules", None, top.run, False,
                   "the run's DRC did not run the density rules")
    return Row("fill density", "top", "the kit's density rules",
               f"every density rule of the deck in sign-off's DRC ({clean(entry['text'])})", top.run,
               entry["status"] == "pass", entry.get("pending", ""))


def deck_text(level):
    entry = item(level, "drc", "deck")
    return clean(entry["text"]) if entry else "no deck item"


def gds_hash(report, config):
    path = config.get("files", {}).get("gds")
    return path, report.get("inputs", {}).get(path)


def drc_lvs_rows(level, extra):
    drc = check(level, "drc")
    violations = figure(level, "drc_violations")
    deck = deck_text(level)
    reasons = [entry.get("pending", clean(entry["text"])) for entry in drc["items"] if entry["status"] != "pass"]
    described = None if violations is None else f"{violations:g} violations ({deck})"
    if described and "density" not in deck:
        described += ", density judged over the whole die in the top's run and by the project's fill check"
    rows = [Row("DRC on the filled GDS, main rules", level.name, "0 violations", described, level.run,
                drc["status"] == "pass" and violations == 0, "; ".join(reasons))]

    # The extra rules run on their own, so their run must have judged the same GDS
    extra_drc = check(extra, "drc")
    extra_violations = figure(extra, "drc_violations")
    path, signed = gds_hash(level.report, level.config)
    _, judged = gds_hash(extra.report, extra.config)
    same = bool(signed) and signed == judged
    reasons = [entry.get("pending", clean(entry["text"])) for entry in extra_drc["items"] if entry["status"] != "pass"]
    if not signed:
        reasons.append(level.missing or f"run {level.run} holds no hash of {path}")
    elif not same:
        reasons.append(f"the extra rules' run judged another {path} than run {level.run}")
    left_out = [note for note in extra_drc.get("notes", []) if "extra rules were not run" in note]
    reasons += left_out
    extra_deck = deck_text(extra)
    described = None if extra_violations is None or not signed else \
        f"{extra_violations:g} violations ({extra_deck}), on the GDS of run {level.run}" if same else \
        f"{extra_violations:g} violations ({extra_deck}), on another GDS"
    rows.append(Row("DRC on the filled GDS, with the kit's extra rules", level.name, "0 violations", described,
                    extra.run, extra_drc["status"] == "pass" and extra_violations == 0 and same and not left_out,
                    "; ".join(reasons)))

    rows.append(items_row(level, "LVS on the filled GDS", "clean", "lvs", f"top/{level.report.get('top', level.design)}",
                          lambda entries: clean(entries[0]["text"])))
    lvs = check(level, "lvs")
    if lvs["status"] != "pass":
        rows[-1].passed = False
        rows[-1].reason = rows[-1].reason or "the lvs check fails"
    return rows


# Test and verification

def scan_rows(text, lengths, run, pending):
    rows = []
    parts = re.split(r"^(?=\S*python\S* scripts/scan_shift\.py )", text, flags=re.M)
    for level, folder in (("partition", "scan_partition"), ("top", "scan_top")):
        chains = lengths.get(level, [])
        described = ", ".join(f"{chain}: {flops}" for chain, flops in chains)
        listed = f" ({described})" if described else ""
        limit = "every chain shifts a pattern through unchanged"
        part = next((chunk for chunk in parts if re.search(rf"--out \S*/{folder}\b", chunk.split("\n", 1)[0])), None)
        if part is None:
            rows.append(Row("scan chains, shift simulation", level, limit, None, run, False,
                            "the scan-shift check did not reach this level"))
            continue
        passed = re.search(r"^PASS scan shift of (\d+) chains", part, re.M)
        bits = re.search(r"^scan shift: (\d+) bits checked, (\d+) mismatches", part, re.M)
        failures = re.findall(r"^FAIL (.*)$", part, re.M)
        if passed and bits and not failures:
            rows.append(Row("scan chains, shift simulation", level, limit,
                            f"{passed.group(1)} chains{listed}, {bits.group(1)} bits, "
                            f"{bits.group(2)} mismatches", run, bits.group(2) == "0"))
        else:
            rows.append(Row("scan chains, shift simulation", level, limit,
                            failures[0] if failures else "no verdict", run, False,
                            pending.get("scan_check", "; ".join(failures) or "no verdict in the log")))
    return rows


def x_rows(text, run):
    rows = []
    for level in ("partition", "top"):
        passed = len(re.findall(rf"^PASS reset X check \({level}, (?:RTL|netlist)\)", text, re.M))
        failed = re.findall(rf"^FAIL .*\({level}, .*$", text, re.M)
        limit = "no unknown output after reset, on the RTL and the final netlist"
        if passed == 0 and not failed:
            rows.append(Row("reset X check", level, limit, None, run, False, "not in the X-check log"))
            continue
        rows.append(Row("reset X check", level, limit, f"{passed} runs pass, {len(failed)} fail", run,
                        not failed, "; ".join(failed)))
    return rows


def fault_rows(text, run):
    rows = []
    limit = "an injected SRAM fault sets its own BIST_RESULT bit and STATUS failed, on the final netlist"
    chunks = re.split(r"^((?:PASS|FAIL) BIST fault run \S+)$", text, flags=re.M)
    verdicts = {}
    for body, verdict in zip(chunks[0::2], chunks[1::2]):
        verdicts[verdict.split()[-1]] = (verdict.startswith("PASS"), body)
    for level in ("partition", "top"):
        if level not in verdicts:
            rows.append(Row("memory BIST against an injected fault", level, limit, None, run, False,
                            "not in the fault-run log"))
            continue
        passed, body = verdicts[level]
        fault = re.search(r"^fault (\S+) at (.*) \(site \d+\):", body, re.M)
        result = re.search(r"^BIST with the fault: (.*)$", body, re.M)
        errors = re.findall(r"^ERROR.*$", body, re.M)
        figure = f"{fault.group(1).lower()} fault in the {fault.group(2)}: {result.group(1)}" \
            if fault and result else None
        rows.append(Row("memory BIST against an injected fault", level, limit, figure, run,
                        passed and not errors and figure is not None,
                        "; ".join(errors) or ("" if passed else f"BIST fault run {level} failed")))
    return rows


# A run is named after its plusargs, so the bist run of a product whose
# design file adds a plusarg (the QHD part's +qhd) is test=bist,qhd
def is_bist_run(name):
    return re.search(r"(^|/)test=bist(,|$)", name) is not None


def bist_row(level):
    named = [f"{check_name} {entry['name']}" for check_name in ("gatesim", "bench")
             for entry in check(level, check_name)["items"] if is_bist_run(entry["name"])]
    final = [entry["name"] for entry in check(level, "gatesim")["items"]
             if entry["name"].startswith("final/") and is_bist_run(entry["name"])]
    row = items_row(level, "memory BIST in simulation", "the bist run passes on the final netlist",
                    "gatesim", final[0] if len(final) == 1 else "final/test=bist",
                    lambda entries: f"{clean(entries[0]['text'])} (items {', '.join(named)})")
    others = [entry for check_name in ("gatesim", "bench") for entry in check(level, check_name)["items"]
              if is_bist_run(entry["name"]) and entry["status"] != "pass"]
    if others:
        row.passed = False
        row.reason = "; ".join(f"{entry['name']}: {clean(entry['text'])}" for entry in others)
    return row


def coverage_rows(level):
    rows = []
    for name in ("lines", "branches"):
        entry = item(level, "coverage", name)
        match = re.match(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) covered", entry["text"]) if entry else None
        if not match:
            rows.append(Row(f"coverage, {name}", level.name, "90%", None, level.run, False, f"no coverage/{name}"))
            continue
        rows.append(Row(f"coverage, {name}", level.name, f"at least {match.group(2)}%",
                        f"{match.group(1)}% ({match.group(3)} of {match.group(4)})", level.run,
                        entry["status"] == "pass", entry.get("pending", "")))
    for name, label in (("all", "mutants caught"), ("control", "control mutants caught")):
        entry = item(level, "mutants", name)
        match = re.match(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) caught", entry["text"]) if entry else None
        if not match:
            rows.append(Row(label, level.name, "", None, level.run, False, f"no mutants/{name}"))
            continue
        rows.append(Row(label, level.name, f"at least {match.group(2)}%",
                        f"{match.group(1)}% ({match.group(3)} of {match.group(4)})", level.run,
                        entry["status"] == "pass", entry.get("pending", "")))
    return rows


# Static drop at the margin

def margin_section(partition, top):
    lines = []
    power = {level.name: figure(level, "power_mw") for level in (partition, top)}
    drops = {(level.name, rail): drop(level, rail) for level in (partition, top) for rail in RAILS}
    missing = [f"{level} {rail}" for (level, rail), found in drops.items() if found is None]
    missing += [f"{level} power" for level, value in power.items() if value is None]
    volts = None
    if drops[("top", "VDD")]:
        _, percent, _, millivolts, _ = drops[("top", "VDD")]
        # The report gives the drop in mV to two places, so the supply is
        # taken to the nearest 10 mV before the current is worked out from it.
        volts = round(millivolts / percent / 10, 2) if percent else None

    lines += paragraph("Static drop in a resistive grid scales linearly with the current that it carries, so at "
                       f"{POWER_MARGIN:g} times the workload's power each level's drop is {POWER_MARGIN:g} times the "
                       "one measured at the workload.  The partition's drop is counted from its TopMetal1 pins and "
                       "the top's from its taps to those pins, so the two add up along the path from a tap to a "
                       "partition cell.")
    if missing:
        lines += paragraph(f"Not measured: {', '.join(missing)}.  The rows below are open.")
    else:
        lines += paragraph(f"The workload draws {power['partition']:.1f} mW in each partition (run {partition.run}) "
                           f"and {power['top']:.1f} mW in the whole top with its four partitions (run {top.run})"
                           + (f", {power['top'] / volts:.1f} mA a rail at {volts:.2f} V" if volts else "")
                           + f".  At {POWER_MARGIN:g} times that power the top draws "
                           f"{POWER_MARGIN * power['top']:.1f} mW.")

    rows = []
    for rail in RAILS:
        part, whole = drops[("partition", rail)], drops[("top", rail)]
        if not part or not whole:
            rows.append([rail, "not measured", "", "", "", f"{DROP_SHARE_PCT:g}%", "open"])
            continue
        total = part[1] + whole[1]
        scaled = POWER_MARGIN * total
        rows.append([rail, f"{part[1]:.3f}% ({partition.run})", f"{whole[1]:.3f}% ({top.run})", f"{total:.3f}%",
                     f"{scaled:.3f}%", f"{DROP_SHARE_PCT:g}%", "pass" if scaled <= DROP_SHARE_PCT else "open"])
    lines += table(["Rail", "Partition", "Top", "Sum", f"At {POWER_MARGIN:g} times", "Limit", "Result"], rows)
    return lines, [row[-1] for row in rows]


def read_from(name, rows):
    for row in rows:
        row.source = name
    return rows

# Frozen layout and ECO

def frozen_rows(level, masks_path):
    """What sign-off's frozen check holds, and for a metal-only ECO, whose frozen layers are listed, its
    goals, the proof against the patched RTL's synthesis and the masks that differ from the released GDS."""
    frozen = level.config.get("frozen")
    if not frozen:
        return []
    rows = []
    for name in frozen["keep"]:
        rows.append(item_row(level, f"{name.replace('_', ' ')} as released", "no change", "frozen", name))
    if not frozen.get("layers"):
        return rows
    layers = ", ".join(frozen["layers"])
    rows.append(items_row(level, "held layers as released", f"no change on {layers}", "frozen", "layer/*",
                          lambda entries: f"{sum(entry['status'] == 'pass' for entry in entries)} of "
                                          f"{len(entries)} layers unchanged"))
    rows += goal_rows(level, FROZEN_FIGURES)
    rows.append(items_row(level, "equivalence with the synthesis of the changed RTL", "every item proved", "equiv",
                          "*", lambda entries: f"{sum(entry['status'] == 'pass' for entry in entries)} of "
                                               f"{len(entries)} items proved"))
    limit = "Metal1 to Metal4 and Via1 to Via3 at most"
    if masks_path is None or not masks_path.is_file():
        rows.append(Row("masks that differ from the released GDS", level.name, limit, None, level.run, False,
                        f"no mask comparison {masks_path}"))
        return rows
    text = masks_path.read_text()
    listed = re.search(r"^masks that differ: (.*)$", text, re.M)
    passed = re.search(r"^PASS only allowed masks differ$", text, re.M) is not None
    figure = listed.group(1) if listed else None
    rows.append(Row("masks that differ from the released GDS", level.name, limit, figure, level.run,
                    passed and figure is not None, "" if passed else "a mask outside the allowed set differs"))
    return rows


# Output

def literal(text):
    """Design names in inline literals, so that their underscores and stars stay as written."""
    words = []
    for word in text.split(" "):
        match = re.fullmatch(r"([(\"]*)(.*?)([),;:.\"]*)", word)
        lead, core, tail = match.groups()
        if core and re.search(r"[_*$\\]|\w\[", core) and "`" not in core:
            core = f"``{core}``"
        words.append(lead + core + tail)
    return " ".join(words)


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([headers] + rows):
        for position, cell in enumerate(row):
            text = cell if index == 0 else literal(str(cell))
            lines.append(f"   {'* -' if position == 0 else '  -'} {text}".rstrip())
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, 79, break_on_hyphens=False, break_long_words=False) + [""]


def heading(text, underline="-"):
    return [text, underline * len(text), ""]


COMMENT = (".. Written by scripts/checklist.py from the sign-off runs and the project's checks; "
           "edit the generator, not this file.")
TITLE = "Sign-off checklist"
OPENING = ("The motion estimator is judged at two levels, the partition (``candidate_scorer``, placed four times) "
           "and the top (``motion_estimator``).  Every target of the specification has a row below, with its "
           "limit, the figure that the named run measured, and whether it passes.  A row whose figure could not "
           "be found reads \"not measured\" and stays open.  ")


def opening(totals, parts):
    """The title and the opening paragraph, whose counts take in the part of every product added below."""
    counts = f"{totals[0]} rows pass and {totals[1]} are open"
    if parts:
        counts += " in all" + "".join(f", {passed} and {left} of them under `{title}`_"
                                      for title, passed, left in parts)
    return [COMMENT, ""] + heading(TITLE, "=") + paragraph(OPENING + counts + ".")


def product(sections, runs, margin_lines, open_rows, unused_pending, underline="-"):
    lines = heading("Runs", underline)
    lines += table(["Run", "Level", "What ran", "Verdict", "Commit"], runs)
    for title, rows in sections:
        lines += heading(title, underline)
        lines += table(["Target", "Level", "Limit", "Figure", "Run", "Result"],
                       [[row.target, row.level, row.limit, row.figure if row.figure is not None else "not measured",
                         row.run, row.result] for row in rows])
    lines += heading(f"Static drop at {POWER_MARGIN:g} times the power", underline)
    lines += margin_lines
    lines += heading("Open rows", underline)
    if open_rows:
        lines += table(["Target", "Level", "Run", "Reason"],
                       [[row.target, row.level, row.run, row.reason or "no reason recorded"] for row in open_rows])
    else:
        lines += ["None.", ""]
    if unused_pending:
        lines += paragraph("These pending rows of the sign-off configuration carry no row of the checklist:")
        for key, reason in unused_pending:
            lines += textwrap.wrap(f"* {literal(key)}: {literal(reason)}", 79, subsequent_indent="  ",
                                   break_on_hyphens=False, break_long_words=False)
        lines.append("")
    return lines


def read_opening(path):
    """The lines of a document that this script wrote, the index of the blank line after its opening
    paragraph, its counts of passing and open rows, and each added part's title and counts."""
    if not path.is_file():
        fail(f"{path} is missing")
    document = path.read_text().split("\n")
    head = opening((0, 0), [])[:5]
    if document[:5] != head:
        fail(f"{path} does not begin as this script writes it")

    # The opening paragraph counts only if it reads back as this script wrote it
    end = document.index("", len(head))
    counts = re.search(r"(\d+) rows pass and (\d+) are open(?: in all((?:, \d+ and \d+ of them under `[^`]+`_)+))?\.$",
                       " ".join(document[len(head):end]))
    if not counts:
        fail(f"the opening paragraph of {path} has no count of its rows")
    parts = [(part, int(passed), int(left))
             for passed, left, part in re.findall(r", (\d+) and (\d+) of them under `([^`]+)`_", counts.group(3) or "")]
    totals = (int(counts.group(1)), int(counts.group(2)))
    if opening(totals, parts) != document[:end + 1]:
        fail(f"the opening paragraph of {path} is not as this script writes it")
    return document, end, totals, parts


def append(path, title, lines, totals):
    """The document at path with a product's part added under its own heading and its counts added to the
    opening paragraph."""
    document, end, before, parts = read_opening(path)
    if any(part == title for part, _, _ in parts) or tuple(heading(title)[:2]) in zip(document, document[1:]):
        fail(f"{path} already has a part {title}")
    after = (before[0] + totals[0], before[1] + totals[1])
    document = opening(after, parts + [(title, *totals)]) + document[end + 1:]
    return "\n".join(document) + "\n" + "\n".join(heading(title) + lines)


def committed_part(path, title):
    """A product's part of a document that this script wrote, as its lines below the heading and its counts.
    The part without a title is the first product's, which the opening paragraph's counts take in less
    those of every added part."""
    document, end, totals, parts = read_opening(path)
    starts = {}
    for part, _, _ in parts:
        found = [index for index in range(end, len(document) - 1)
                 if [document[index], document[index + 1]] == heading(part)[:2]]
        if len(found) != 1:
            fail(f"{path} has {len(found)} headings {part}, where its opening paragraph names one")
        starts[part] = found[0]
    order = sorted(starts.values())
    if title is None:
        counts = (totals[0] - sum(passed for _, passed, _ in parts), totals[1] - sum(left for _, _, left in parts))
        return document[end + 1:order[0] if order else len(document)], counts
    if title not in starts:
        fail(f"{path} has no part {title} to keep")
    start = starts[title]
    following = [index for index in order if index > start]
    lines = document[start + 3:following[0] if following else len(document)]
    return lines, next((passed, left) for part, passed, left in parts if part == title)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scorer-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--checks", type=Path, required=True, help="folder with checks_summary.txt and the logs")
    parser.add_argument("--scorer-config", type=Path, default=Path("signoff/candidate_scorer.toml"))
    parser.add_argument("--top-config", type=Path, default=Path("signoff/motion_estimator.toml"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--package", type=Path, default=Path("rtl/candidate_scorer_pkg.sv"))
    parser.add_argument("--scorer-extra-report", type=Path, required=True,
                        help="report of the partition's DRC with the kit's extra rules")
    parser.add_argument("--top-extra-report", type=Path, required=True)
    parser.add_argument("--scorer-extra-config", type=Path, default=Path("signoff/candidate_scorer_extra.toml"))
    parser.add_argument("--top-extra-config", type=Path, default=Path("signoff/motion_estimator_extra.toml"))
    parser.add_argument("--scorer-extra-run", required=True)
    parser.add_argument("--top-extra-run", required=True)
    parser.add_argument("--scorer-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--checks-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--scorer-masks", type=Path, help="an ECO's comparison of the partition's GDS with the release's")
    parser.add_argument("--top-masks", type=Path)
    parser.add_argument("--scorer-commit")
    parser.add_argument("--top-commit")
    parser.add_argument("--checks-commit")
    parser.add_argument("--checks-command", default="make checks", help="the command that ran the project's checks")
    parser.add_argument("--winner-stages", type=int, default=WINNER_STAGES,
                        help="cycles from score_valid leaving the partition to the registered winner")
    parser.add_argument("--latency-limit", type=int, default=LATENCY_LIMIT_CYCLES,
                        help="cycles allowed from a block's first window read to its registered winner")
    parser.add_argument("--outline-ratio", type=float, nargs=2, default=OUTLINE_RATIO, metavar=("LOW", "HIGH"),
                        help="the top's width over its height, as the floorplan's settings bound it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--append", action="store_true",
                        help="add the runs' part to the document at --out under --title, and its counts to the "
                             "opening paragraph")
    parser.add_argument("--title", help="heading of the added part")
    parser.add_argument("--keep-from", type=Path,
                        help="a checklist that this script wrote, whose part of this product is kept as it stands "
                             "when either sign-off report or the checks' summary is absent")
    args = parser.parse_args()
    if args.append != bool(args.title):
        fail("--append and --title go together")

    # A product whose runs are not all in the build keeps the part that its last runs wrote
    absent = [str(path) for path in (args.scorer_report, args.top_report, args.checks / "checks_summary.txt")
              if not path.is_file()]
    if absent and args.keep_from:
        lines, totals = committed_part(args.keep_from, args.title)
        if args.append:
            text = append(args.out, args.title, lines, totals)
        else:
            text = "\n".join(opening(totals, []) + lines)
        args.out.write_text(text)
        missing = ", ".join(absent[:-1]) + " and " + absent[-1] if len(absent) > 1 else absent[0]
        print(f"checklist: {args.title or 'the first part'} kept as {args.keep_from} has it ({totals[0]} rows pass, "
              f"{totals[1]} open), since {missing} {'is' if len(absent) == 1 else 'are'} absent")
        return

    for option in ("scorer_run", "top_run", "checks_run", "scorer_extra_run", "top_extra_run", "commit"):
        if not getattr(args, option).strip():
            fail(f"--{option.replace('_', '-')} is empty")
    if args.latency_limit <= 0 or not 0 < args.outline_ratio[0] < args.outline_ratio[1]:
        fail("--latency-limit must be positive and --outline-ratio two rising positive numbers")

    levels = []
    for name, report_path, config_path, run, commit in (
            ("partition", args.scorer_report, args.scorer_config, args.scorer_run, args.scorer_commit),
            ("top", args.top_report, args.top_config, args.top_run, args.top_commit)):
        report, missing = read_report(report_path, config_path.stem)
        limits, config = read_config(config_path, args.commit)
        level = Level(name, run, commit or args.commit, report, limits, config, missing=missing)
        level.modes = [mode["name"] for mode in config["mode"]]
        levels.append(level)
    partition, top = levels
    extras = []
    for level, report_path, config_path, run in (
            (partition, args.scorer_extra_report, args.scorer_extra_config, args.scorer_extra_run),
            (top, args.top_extra_report, args.top_extra_config, args.top_extra_run)):
        limits, config = read_config(config_path, args.commit, modes=False)
        report, missing = read_report(report_path, config_path.stem)
        extras.append(Level(level.name, run, args.commit, report, limits, config, missing=missing))
    pending = read_pending(args.pending)
    latency = score_latency(args.package)

    unread = {}
    summary = read_summary(args.checks, unread)
    flat = read_log(args.checks, "check-flat-timing", r"^port budgets at each corner", unread)
    current = read_log(args.checks, "check-current-density", r"^layer\s+limit\s+70% of it", unread)
    decap = read_log(args.checks, "check-decap-spares", r"^partition decap ", unread)
    fill = read_log(args.checks, "check-partition-fill", r"^rule\s+layer\s+scope", unread)
    floorplans = read_log(args.checks, "check-floorplans", r"^utilization ", unread)
    scan = read_log(args.checks, "scan-check", r"scripts/scan_shift\.py", unread)
    resets = read_log(args.checks, "x-check", r"scripts/reset_x_check\.py", unread)
    faults = read_log(args.checks, "bist-faults", r"BIST fault run", unread)
    checks_run = args.checks_run

    # Rows
    sections = [
        ("Timing", [row for level in levels for row in timing_rows(level)]),
        ("Port budgets", [row for level in levels for row in sdc_rows(level)]
         + read_from("check-flat-timing", flat_timing_rows(flat, partition, checks_run, pending))),
        ("Rate", goal_rows(top, RATE_FIGURES)
         + [latency_row(top, latency, args.winner_stages, args.latency_limit)]),
        ("Size and floorplan", [cells_row(level) for level in levels]
         + [row for level in levels for row in goal_rows(level, goal_names(levels) - RATE_FIGURES - FROZEN_FIGURES)]
         + read_from("check-floorplans", floorplan_rows(floorplans, checks_run, args.outline_ratio))
         + [layer_row(level) for level in levels] + [row for level in levels for row in supply_rows(level)]),
        ("Power grid", [row for level in levels for row in ir_rows(level)]
         + read_from("check-current-density", current_rows(current, checks_run))
         + [item_row(level, "antenna", "0 violations", "antenna", "nets") for level in levels]
         + read_from("check-decap-spares", decap_spare_rows(decap, checks_run))),
        ("Physical verification", read_from("check-partition-fill", partition_fill_rows(fill, checks_run))
         + [top_fill_row(top)]
         + [row for level, extra in zip(levels, extras) for row in drc_lvs_rows(level, extra)]),
        ("Test", read_from("scan-check", scan_rows(scan, chain_lengths(floorplans), checks_run, pending))
         + [bist_row(level) for level in levels] + read_from("bist-faults", fault_rows(faults, checks_run))
         + read_from("x-check", x_rows(resets, checks_run))),
        ("Verification", [row for level in levels for row in coverage_rows(level)]),
    ]
    frozen = [row for level, masks in zip(levels, (args.scorer_masks, args.top_masks))
              for row in frozen_rows(level, masks)]
    if frozen:
        eco = any(level.config["frozen"].get("layers") for level in levels if "frozen" in level.config)
        sections.append(("ECO" if eco else "Kept from the released layout", frozen))
    all_rows = [row for _, rows in sections for row in rows]

    # Rows of a report or a log that was not read
    missing = {(level.run, level.name): level.missing for level in levels + extras if level.missing}
    for row in all_rows:
        if row.source in unread:
            row.passed, row.reason = False, unread[row.source]
        elif not row.source and row.figure is None and (row.run, row.level) in missing:
            row.reason = missing[(row.run, row.level)]

    # A check that failed in the summary must leave at least one of its rows open
    for name, passed in summary.items():
        owned = [row for row in all_rows if row.source == name]
        if not owned:
            fail(f"no row of the checklist reads {name}")
        if not passed and all(row.result == "pass" for row in owned):
            fail(f"{name} failed in the summary, but every row read from its log passes")

    margin_lines, margin_results = margin_section(partition, top)
    open_rows = [row for row in all_rows if row.result == "open"]
    carried = {row.reason for row in open_rows}
    unused = [(key, reason) for key, reason in pending.items() if reason not in carried]
    totals = (sum(row.result == "pass" for row in all_rows) + margin_results.count("pass"),
              len(open_rows) + margin_results.count("open"))

    runs = [[level.run, level.name, f"whole sign-off of ``{level.design}``",
             f"not read: {level.missing}" if level.missing else f"SIGNOFF {level.report['verdict']}", level.commit]
            for level in levels]
    absent = [name for name in CHECK_NAMES if name not in summary]
    verdict = f"{sum(summary.values())} of {len(CHECK_NAMES)} checks pass" if summary \
        else f"no verdicts in {args.checks / 'checks_summary.txt'}"
    if summary and absent:
        verdict += f", no verdict of {', '.join(absent)}"
    runs.append([checks_run, "both", f"the project's checks (``{args.checks_command}``)", verdict,
                 args.checks_commit or args.commit])
    # The extra-rule DRC runs, whose own verdict is partial since they run DRC alone
    for extra in extras:
        drc = extra.report.get("checks", {}).get("drc", {})
        runs.append([extra.run, extra.name, f"DRC with the kit's extra rules (``{extra.report.get('name', '')}``)",
                     f"not read: {extra.missing}" if extra.missing else f"drc {drc.get('status', 'not run')}",
                     extra.commit])

    for problem in dict.fromkeys([level.missing for level in levels + extras if level.missing] + list(unread.values())):
        print(f"checklist: not read: {problem}", file=sys.stderr)
    if args.append:
        part = paragraph("This part judges every target again on its own runs, against the limits of its own "
                         f"configurations.  {totals[0]} rows pass and {totals[1]} are open.")
        text = append(args.out, args.title, part + product(sections, runs, margin_lines, open_rows, unused, "~"),
                      totals)
    else:
        text = "\n".join(opening(totals, []) + product(sections, runs, margin_lines, open_rows, unused))
    args.out.write_text(text)
    print(f"checklist: {totals[0]} rows pass, {totals[1]} open; written to {args.out}"
          + (f" under {args.title}" if args.append else ""))


if __name__ == "__main__":
    main()
