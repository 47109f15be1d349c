#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its kind, size, digest, commit and run."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

KINDS = [
    (".gds", "filled GDS"),
    (".lef", "abstract"),
    ("_slow.lib", "Liberty, slow corner"),
    ("_typ.lib", "Liberty, typical corner"),
    ("_fast.lib", "Liberty, fast corner"),
    (".v", "netlist with scan and spare cells"),
    ("_slow.spef", "parasitics, slow corner (maximum capacitance)"),
    ("_typ.spef", "parasitics, typical corner"),
    ("_fast.spef", "parasitics, fast corner (minimum capacitance)"),
]
MODES = {"func": "functional mode", "scan_shift": "scan shift", "bist": "memory BIST"}
CORNERS = {"slow": "slow corner", "typ": "typical corner", "fast": "fast corner"}


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, choices=MODES)
    parser.add_argument("--corners", nargs="+", required=True, choices=CORNERS)
    args = parser.parse_args()

    # Constraints of each mode at each corner
    kinds = KINDS + [(f"_{mode}_{corner}.sdc", f"constraints, {MODES[mode]}, {CORNERS[corner]}")
                     for mode in args.modes for corner in args.corners]

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes" if changed else "clean"
    print(f"# Hand-off views of run {args.run}, commit {commit} ({state})")
    print("# level, file, kind, bytes, sha256")

    missing = []
    for level in args.levels:
        folder = pathlib.Path(args.folder) / level
        for suffix, kind in kinds:
            path = folder / f"{level}{suffix}"
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                continue
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            print(f"{level}\t{path.name}\t{kind}\t{path.stat().st_size}\t{digest}")
        known = {f"{level}{suffix}" for suffix, _ in kinds}
        for extra in sorted(p.name for p in folder.iterdir() if p.name not in known):
            missing.append(f"{folder / extra} (not a hand-off view)")
    if missing:
        sys.exit("handoff_manifest: " + "; ".join(missing))


if __name__ == "__main__":
    main()
