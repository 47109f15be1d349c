#!/usr/bin/env python3
"""Antenna rules on a final GDS, with the wires and gates inside macros.

Reads the report of the kit's antenna deck in the stricter form that
flow/antenna.mk writes: a driver or diode protects a gate only from the metal
that joins it on, every gate is held to the limit without a diode (Ant.b and
Ant.d), and those two rules also list every gate from report_share of their
limit up, so that the margin can be read. The check fails on any gate at or
over a rule's limit, on any marker of the other rules, on a rule missing from
the report, on a marker whose ratio can't be read, and on a log that does not
reach the deck's last rule or holds an error. Gates between report_share and
the limit are counted and the worst is given, without failing.
"""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The value that each cumulative rule reads, as the deck names it
METAL_KEYS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIA_KEYS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RATIO_KEYS = {**{f"Ant.b_{m}": k for m, k in METAL_KEYS.items()}, **{f"Ant.d_{v}": k for v, k in VIA_KEYS.items()}}
OTHER_RULES = (["Ant.a", "Ant.c"] + [f"Ant.e_{m}" for m in METALS] + [f"Ant.f_{v}" for v in VIAS]
               + ["Ant.g", "Ant.h", "Ant.i"])
LAST_STEP = "Executing rule Ant.i"


def limit_of(description):
    """The limit that a rule's description gives, as '= 200.0.' or ': 20.0'."""
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def read_report(path):
    root = ET.parse(path).getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = category.findtext("description") or ""
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.find("values") or []:
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text[len("polygon:"):].strip()
                continue
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
        markers.append({"rule": rule, "cell": item.findtext("cell") or "", "polygon": polygon,
                        "multiplicity": int(item.findtext("multiplicity") or 1), "values": values})
    return rules, markers


def polygon_box(polygon):
    points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon or "")]
    if not points:
        return None
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def read_placements(def_path, lef_paths):
    """Placed instances of the top as (name, master, box in um), from its DEF and the LEFs' sizes."""
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        placed.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))
    return placed


def instance_at(placed, box):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for name, master, (x0, y0, x1, y1) in placed:
        if x0 <= cx <= x1 and y0 <= cy <= y1:
            return f"{name} ({master})"
    return "no instance"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's report database")
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--gds", required=True, help="the GDS that the deck read")
    parser.add_argument("--level", required=True, help="name of the level, for the summary")
    parser.add_argument("--top", required=True, help="top cell of the GDS")
    parser.add_argument("--report-share", type=float, required=True,
                        help="share of the limit from which the deck lists gates of Ant.b and Ant.d")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to name the instance at each fault")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the sizes of the DEF's masters")
    parser.add_argument("--out", required=True, help="summary file")
    args = parser.parse_args()

    lines = []
    failures = []
    log = Path(args.log).read_text(errors="replace") if Path(args.log).exists() else ""
    if LAST_STEP not in log:
        failures.append(f"the deck's log does not reach '{LAST_STEP}'")
    for line in log.splitlines():
        if re.search(r"\bERROR\b|Error:|in `", line):
            failures.append(f"the deck's log holds an error: {line.strip()[:160]}")
            break
    if not Path(args.report).exists():
        failures.append(f"no report {args.report}")
        rules, markers = {}, []
    else:
        rules, markers = read_report(args.report)
    for rule in list(RATIO_KEYS) + OTHER_RULES:
        if rule not in rules:
            failures.append(f"rule {rule} is missing from the report")

    placed = read_placements(args.def_path, args.lef) if args.def_path else []
    faults = {}
    near = {}
    for marker in markers:
        rule = marker["rule"]
        box = polygon_box(marker["polygon"])
        if box is None:
            failures.append(f"a marker of {rule} has no polygon")
            continue
        where = (marker["cell"], round(box[0], 3), round(box[1], 3))
        if rule in RATIO_KEYS:
            limit = limit_of(rules.get(rule, ""))
            ratio = marker["values"].get(RATIO_KEYS[rule])
            if limit is None or ratio is None:
                failures.append(f"a marker of {rule} at {where} has no readable limit or ratio")
                continue
            if ratio < args.report_share * limit - 1e-9:
                failures.append(f"a marker of {rule} at {where} reads {ratio:.1f}, under the listing floor")
                continue
            target = faults if ratio >= limit else near
            worst = target.get(where)
            if worst is None or ratio / limit > worst[1] / worst[2]:
                target[where] = (rule, ratio, limit, marker["multiplicity"], box)
        else:
            faults.setdefault(where, (rule, None, None, marker["multiplicity"], box))

    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest() if Path(args.gds).exists() else "missing"
    lines.append(f"level {args.level}, top cell {args.top}, GDS sha256 {digest}")
    lines.append(f"markers read: {len(markers)}; gates at or over a limit: {len(faults)}; "
                 f"gates from {args.report_share:.0%} of the limit up to it: {len(near)}")
    if near:
        where, (rule, ratio, limit, count, box) = max(near.items(), key=lambda kv: kv[1][1] / kv[1][2])
        name = instance_at(placed, box) if placed and where[0] == args.top else f"cell {where[0]}"
        lines.append(f"worst gate under the limit: {rule} {ratio:.1f} of {limit:.0f} at "
                     f"({box[0]:.2f}, {box[1]:.2f}), {name}")
        # The same gates by the cell that holds them, and in the top cell by instance, a gate
        # with several gate shapes counted once, at its worst
        for cell in sorted({where[0] for where in near}):
            shapes = {where: entry for where, entry in near.items() if where[0] == cell}
            if placed and cell == args.top:
                gates = {}
                for where, entry in shapes.items():
                    name = instance_at(placed, entry[4])
                    if name not in gates or entry[1] / entry[2] > gates[name][1] / gates[name][2]:
                        gates[name] = entry
                lines.append(f"in cell {cell}: {len(gates)} instances from {args.report_share:.0%} of the limit up")
                for name, entry in sorted(gates.items(), key=lambda kv: -kv[1][1] / kv[1][2])[:10]:
                    lines.append(f"  {entry[0]} {entry[1]:.1f} of {entry[2]:.0f}, {name}")
            else:
                worst = max(shapes.values(), key=lambda entry: entry[1] / entry[2])
                lines.append(f"in cell {cell}: {len(shapes)} gate shapes from {args.report_share:.0%} of the limit "
                             f"up, the worst {worst[0]} {worst[1]:.1f} of {worst[2]:.0f}")
    for where, (rule, ratio, limit, count, box) in sorted(faults.items(), key=lambda kv: -(kv[1][1] or 1e9)):
        figure = f"{ratio:.1f} of {limit:.0f}" if ratio is not None else "marker"
        name = instance_at(placed, box) if placed and where[0] == args.top else f"cell {where[0]}"
        lines.append(f"fault: {rule} {figure} at ({box[0]:.2f}, {box[1]:.2f}), {name}, {count} placed copies")
    passed = not failures and not faults
    for failure in failures:
        lines.append(f"cannot judge: {failure}")
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"{verdict} antenna-gds {args.level}: {len(faults)} gates at or over a limit"
                 + (f", {len(failures)} reasons the check cannot judge" if failures else ""))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
