#!/usr/bin/env python3
"""Writes copies of a placed top DEF that the floorplan check must refuse: one
with a field-row capture register moved away from its macro, and one with a
field-row macro turned so that its pins face the die's south edge."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from flow_settings import read_settings  # noqa: E402

# Far enough from any pin of the macro to break the check's limit
MOVE_UM = 300.0


def component_line(text, name):
    match = re.search(rf"^( *- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)",
                      text, re.M)
    if not match:
        sys.exit(f"field_row_floorplan: no placed component {name}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = settings["capture_macros"]
    patterns = settings["capture_registers"]
    macro, pattern = (macros[0], patterns[0]) if isinstance(macros, list) else (macros, patterns)
    text = Path(args.def_path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The first capture register of the first macro, moved north into the strip
    names = [name for name in re.findall(r"^ *- (\S+) \S+ .*?\+ PLACED", text, re.M)
             if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
    if not names:
        sys.exit(f"field_row_floorplan: no placed register matches {pattern}")
    match = component_line(text, names[0])
    moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + round(MOVE_UM * scale)}{match.group(4)}"
    (out / "capture_moved.def").write_text(text[:match.start()] + moved + match.group(5) + text[match.end():])
    print(f"capture_moved.def: {names[0]} {MOVE_UM} um north of its place")

    # The first macro as placed, but unflipped, so that its pins lie on its south edge
    match = component_line(text, macro)
    if match.group(5) != "FS":
        sys.exit(f"field_row_floorplan: {macro} is {match.group(5)}, not FS")
    (out / "field_pins_down.def").write_text(text[:match.start(5)] + "N" + text[match.end(5):])
    print(f"field_pins_down.def: {macro} turned N, pins down")


if __name__ == "__main__":
    main()
