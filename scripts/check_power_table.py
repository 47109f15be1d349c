#!/usr/bin/env python3
"""Checks that a configuration's [power] table holds only supply sources.

The low-power part's power goal is judged at the locked workload, mode and
corner, with each partition counted at its own run's figure. A window, a
corner, a mode or a macro_mw in a configuration would move the figure without
any change to the design, so every key of [power] other than the supply
sources fails here, as does a configuration that can't be read.
"""

import argparse
import sys
import tomllib

ALLOWED = {"sources"}


def check(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"{path}: cannot be read: {error}"]
    power = config.get("power")
    if power is None:
        return []
    if not isinstance(power, dict):
        return [f"{path}: [power] is not a table"]
    faults = [f"{path}: [power] sets {key}, where only the supply sources may stand"
              for key in sorted(power) if key not in ALLOWED]
    sources = power.get("sources", {})
    if not isinstance(sources, dict):
        faults.append(f"{path}: power.sources is not a table of rails")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()
    faults = [fault for path in args.configs for fault in check(path)]
    for fault in faults:
        print("FAIL", fault)
    if faults:
        return 1
    print(f"PASS {len(args.configs)} configuration(s): [power] holds only supply sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
