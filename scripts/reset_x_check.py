#!/usr/bin/env python3
"""Runs the four-state reset bench on the RTL or a netlist of the top or the partition."""

import argparse
import json
import os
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
BENCH = "tb/reset_x_tb.sv"
DESIGNS = {"top": "design.json", "partition": "designs/candidate_scorer.json"}

# Self-test: a copy of one RTL file with the reset of one control register taken out
BROKEN_RESET = {
    "top": ("rtl/vector_output.sv", "vec_valid <= 1'b0;"),
    "partition": ("rtl/candidate_scorer.sv", "score_valid <= 1'b0;"),
}


def rtl_files(design):
    with open(design) as handle:
        return json.load(handle)["files"]


def break_reset(level, design, folder):
    ending, line = BROKEN_RESET[level]
    matches = [name for name in design if name == ending or name.endswith("/" + ending)]
    if len(matches) != 1:
        sys.exit(f"no single design file {ending} to break")
    path = matches[0]
    with open(path) as handle:
        text = handle.read()
    if line not in text:
        sys.exit(f"{path}: no line '{line}' to take out")
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(line, "", 1))
    print(f"bad input: {copy}, '{line}' taken out of the reset branch")
    return path, copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--netlist", nargs="*", default=[],
                        help="netlists in place of the RTL; at the top, the partition's netlist too")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {seed}, from the tools' make include")
    parser.add_argument("--break-reset", action="store_true",
                        help="run on a copy of the RTL with the reset of one control output taken out")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--design", help="design file in place of the level's own")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench, such as its column count")
    args = parser.parse_args()

    if args.break_reset and args.netlist:
        sys.exit("--break-reset works on the RTL")
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist:
        if not os.path.isfile(path):
            sys.exit(f"FAIL netlist {path} not found")

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, model) for model in KIT_MODELS]
    if args.netlist:
        files += args.netlist
    else:
        design = rtl_files(args.design or DESIGNS[args.level])
        if args.break_reset:
            original, copy = break_reset(args.level, design, args.out)
            design = [copy if name == original else name for name in design]
        files += design
    files.append(args.bench)

    listing = os.path.join(args.out, "files.f")
    with open(listing, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        if args.level == "partition":
            handle.write("+define+PARTITION_LEVEL\n")
        for define in args.define:
            handle.write(f"+define+{define}\n")
        handle.write("\n".join(files) + "\n")

    log = os.path.join(args.out, "reset_x.log")
    command = shlex.split(args.simulate.format(files=listing, top="reset_x_tb", seed=args.seed))
    print(" ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    shown = [line for line in lines if "ERROR" in line or "error" in line.lower() or "PASS" in line
             or "vector words" in line or "block results" in line]
    print("\n".join(shown[-24:]))
    if result.returncode != 0 or "X CHECK PASS" not in lines:
        print(f"FAIL reset X check ({args.level}), exit {result.returncode}, log {log}")
        print("\n".join(lines[-8:]))
        sys.exit(1)
    print(f"PASS reset X check ({args.level}, {'netlist' if args.netlist else 'RTL'})")


if __name__ == "__main__":
    main()
