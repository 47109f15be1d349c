#!/usr/bin/env python3
"""Corner copy of an extracted SPEF, with its capacitance scaled through the C_UNIT line."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="nominal SPEF")
    parser.add_argument("--capacitance-scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 0.5 <= args.capacitance_scale <= 2.0:
        sys.exit(f"spef_corner: scale {args.capacitance_scale} is outside 0.5 to 2")

    # The unit line comes once, in the header ahead of the name map
    unit = re.compile(r"^\*C_UNIT\s+(\S+)\s+(FF|PF)\s*$")
    found = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source):
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                target.write(line)
                target.writelines(source)
                break
            match = unit.match(line)
            if match:
                found += 1
                value = float(match.group(1)) * args.capacitance_scale
                line = f"*C_UNIT {value:g} {match.group(2)}\n"
            target.write(line)
    if found != 1:
        sys.exit(f"spef_corner: {args.spef} has {found} C_UNIT lines in its header, not one")
    print(f"spef_corner: {args.out} with capacitance at {args.capacitance_scale:g} of {args.spef}")


if __name__ == "__main__":
    main()
