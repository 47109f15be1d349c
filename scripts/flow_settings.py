"""Reads the layout settings file, which holds plain Tcl 'set' lines."""

import re
import shlex


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*\S)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
                settings[name] = shlex.split(value) if " " in value.strip() else value
                continue
            try:
                settings[name] = float(value) if "." in value else int(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Cell sizes in um and the names of cells of class BLOCK, from LEF files."""
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_netlist_cells(path):
    """Masters of the cell instances, and the top module's ports with their widths."""
    instances = []
    ports = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((name, direction, width, int(low) if low is not None else None))
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module",):
                instances.append((match.group(1), match.group(2)))
    return instances, ports
