#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Share of SLVT cells in a netlist or layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLAVOUR = re.compile(r"^\S+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

ODB_DUMP = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
with open(sys.argv[2], "w") as out:
    for inst in db.getChip().getBlock().getInsts():
        out.write(inst.getMaster().getName() + "\\n")
"""


def masters_from_verilog(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                masters.append(match.group(1))
    return masters


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    return masters


def masters_from_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.py")
        listing = os.path.join(scratch, "masters.txt")
        with open(script, "w") as out:
            out.write(ODB_DUMP)
        subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, path, listing],
                       check=True, capture_output=True, timeout=600)
        with open(listing) as dump:
            return [line.strip() for line in dump if line.strip()]


def measure(args, lines):
    if not os.path.isfile(args.design):
        lines.append("vt_mix: FAIL, no file %s" % args.design)
        return 1
    try:
        if args.design.endswith(".odb"):
            masters = masters_from_odb(args.design)
        elif args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, subprocess.SubprocessError, UnicodeDecodeError) as error:
        lines.append("vt_mix: FAIL, cannot read %s: %s" % (args.design, error))
        return 1

    counts = {name: 0 for name in NAMES.values()}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.match(master)
        if match:
            counts[NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        lines.append("vt_mix: FAIL, no standard cells found in %s" % args.design)
        return 1

    for name, count in counts.items():
        lines.append("vt_mix: %-5s %7d cells %6.2f%%" % (name, count, 100.0 * count / total))
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append("vt_mix: %s, SLVT %.2f%% of %d cells in %s, limit %.1f%%"
                 % (verdict, share, total, args.design, args.limit))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), DEF (.def) or database (.odb)")
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT, percent of cells")
    parser.add_argument("--report", help="file that receives the same lines")
    args = parser.parse_args()

    lines = []
    status = measure(args, lines)
    for line in lines:
        print(line)
    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("".join(line + "\n" for line in lines))
        except OSError as error:
            print("vt_mix: FAIL, cannot write %s: %s" % (args.report, error))
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
