#!/usr/bin/env python3
# ============================================================================
# derate_sdf.py
# SDF with an SDC's derates applied to its delays
# ============================================================================

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([^():]*):([^():]*):([^():]*)\)")
LIB_CELLS = re.compile(r"^\[get_lib_cells \{?([^\s{}]+)\}?\]$")


class DerateError(Exception):
    pass


# ----------------------------------------------------------------------------
# Derates as write_sdc prints them
# ----------------------------------------------------------------------------
def read_derates(path):
    derates = {"cell": {}, "net": {}, "cells": {}}
    with open(path) as sdc:
        for line in sdc:
            words = line.split(None, 1)
            if not words or words[0] != "set_timing_derate":
                continue
            options = line.split()[1:]
            types = []
            edge = None
            value = None
            target = None
            while options:
                option = options.pop(0)
                if option in ("-cell_delay", "-net_delay"):
                    types.append(option[1:-6])
                elif option in ("-early", "-late"):
                    edge = option[1:]
                    value = float(options.pop(0))
                elif option.startswith("["):
                    target = " ".join([option] + options)
                    options = []
                else:
                    raise DerateError("cannot apply '%s' in: %s" % (option, line.strip()))
            if edge is None:
                raise DerateError("no -early or -late in: %s" % line.strip())
            if target is None:
                for kind in types or ["cell", "net"]:
                    derates[kind][edge] = value
                continue
            match = LIB_CELLS.match(target)
            if not match or types != ["cell"]:
                raise DerateError("cannot apply: %s" % line.strip())
            cell = match.group(1).split("/")[-1]
            derates["cells"].setdefault(cell, {})[edge] = value
    return derates


def factors(derates, kind, cell=None):
    result = {"early": 1.0, "late": 1.0}
    result.update(derates[kind])
    if cell is not None:
        result.update(derates["cells"].get(cell, {}))
    return result["early"], result["late"]


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
def scale(line, early, late):
    def one(text, factor):
        return "%.4f" % (float(text) * factor) if text.strip() else text

    def triple(match):
        low, typical, high = match.groups()
        return "(%s:%s:%s)" % (one(low, early), typical, one(high, late))

    return TRIPLE.sub(triple, line)


def derate_sdf(source, target, derates):
    cell_type = None
    check_depth = 0
    with open(source) as sdf, open(target, "w") as out:
        for line in sdf:
            # Timing checks are left to the library, as the SDC's -cell_delay leaves them
            if check_depth or line.strip().startswith("(TIMINGCHECK"):
                check_depth += line.count("(") - line.count(")")
                continue
            words = line.split()
            if words[:1] == ["(CELLTYPE"]:
                cell_type = words[1].strip('")')
            elif "(INTERCONNECT" in line:
                line = scale(line, *factors(derates, "net"))
            elif "(IOPATH" in line:
                line = scale(line, *factors(derates, "cell", cell_type))
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF written by write_sdf")
    parser.add_argument("sdc", help="SDC written by write_sdc, for its derates")
    parser.add_argument("out", help="derated SDF")
    args = parser.parse_args()

    try:
        derates = read_derates(args.sdc)
        derate_sdf(args.sdf, args.out, derates)
    except (OSError, ValueError, DerateError) as error:
        print("derate_sdf: FAIL, %s" % error)
        return 1
    print("derate_sdf: cells %.4f/%.4f, nets %.4f/%.4f, %d library cells of their own"
          % (factors(derates, "cell") + factors(derates, "net") + (len(derates["cells"]),)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
