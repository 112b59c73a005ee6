# ============================================================================
# floorplan_lib.py
# Netlist and LEF readers for the floorplan generators
# ============================================================================

import json
import math
import os
import re

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054


def read_lef_sizes(paths):
    """Map each macro name in the LEF files to (width, height, class)."""
    sizes = {}
    for path in paths:
        name = None
        size = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind = words[1], None, None
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise ValueError("%s: macro %s has no SIZE" % (path, name))
                    sizes[name] = (size[0], size[1], kind or "CORE")
                    name = None
    if not sizes:
        raise ValueError("no macros read from %s" % " ".join(paths))
    return sizes


INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def read_netlist_instances(path, top):
    """List (master, instance) for every cell instance under module top.

    Instances of modules that the netlist defines itself, as hierarchical
    synthesis keeps them, are expanded with their path as prefix.
    """
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = re.match(r"^\s*module\s+(\\?\S+?)\s*\(", line)
                if match:
                    current = match.group(1).lstrip("\\")
                    modules[current] = []
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if top not in modules:
        raise ValueError("%s: module %s not found" % (path, top))

    instances = []

    def expand(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                expand(master, prefix + name + "/")
            else:
                instances.append((master, prefix + name))

    expand(top, "")
    return instances


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def write_if_changed(path, text):
    """Write text unless the file already holds it, so make sees no change."""
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


def write_json(path, data):
    write_if_changed(path, json.dumps(data, indent=2, sort_keys=True) + "\n")


def cell_census(instances, sizes, macro_names):
    """Sum standard cell and macro area, and count flops and their scan growth."""
    census = {"cells": 0, "cell_area": 0.0, "macros": {}, "macro_area": 0.0,
              "flops": 0, "scan_area": 0.0, "unknown": []}
    for master, name in instances:
        if master not in sizes:
            census["unknown"].append(master)
            continue
        width, height, _ = sizes[master]
        if master in macro_names:
            census["macros"].setdefault(master, []).append(name)
            census["macro_area"] += width * height
            continue
        census["cells"] += 1
        census["cell_area"] += width * height
        scan = scan_twin(master)
        if scan:
            census["flops"] += 1
            if scan not in sizes:
                raise ValueError("scan twin %s of %s is not in the LEF" % (scan, master))
            census["scan_area"] += (sizes[scan][0] - width) * sizes[scan][1]
    if census["unknown"]:
        raise ValueError("masters without LEF: %s" % ", ".join(sorted(set(census["unknown"]))))
    return census


def scan_twin(master):
    """Name of the scan flop that replaces a DFFHQN flop, or None."""
    match = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()
