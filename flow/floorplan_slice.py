#!/usr/bin/env python3
# ============================================================================
# floorplan_slice.py
# Sizes the slice core and writes its macro and pin scripts
# ============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_lib as fp

SRAM = "fakeram_256x64"
SPILL_PATTERN = "*spill*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilisation", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=2.16)
    args = parser.parse_args()

    sizes = fp.read_lef_sizes(args.lef)
    instances = fp.read_netlist_instances(args.netlist, "kdir_slice")
    census = fp.cell_census(instances, sizes, {SRAM})
    srams = census["macros"].get(SRAM, [])
    if len(srams) < 6:
        sys.exit("floorplan_slice: %d %s instances, expected 6 to 10" % (len(srams), SRAM))
    sram_width, sram_height, _ = sizes[SRAM]
    tap_width, tap_height, _ = sizes["TAPCELL_ASAP7_75t_L"]

    # ------------------------------------------------------------------------
    # Core size
    # ------------------------------------------------------------------------
    # Utilisation counts cells after the scan swap, taps and macros. Taps are
    # estimated at two end caps and two taps a row, then the core is solved
    # again with them.
    per_column = math.ceil(len(srams) / 2)
    fixed_area = census["cell_area"] + census["scan_area"] + census["macro_area"]
    tap_area = 0.0
    for _ in range(3):
        core_width = math.sqrt((fixed_area + tap_area) / (args.utilisation * args.aspect))
        core_height = fp.snap_up(core_width * args.aspect, 2.16)
        core_width = fp.snap_up(core_height / args.aspect, 1.08)
        tap_area = 4 * (core_height / fp.ROW_HEIGHT) * tap_width * tap_height

    # A column of macros with two halos between neighbours sets the least height.
    least_height = fp.snap_up(per_column * sram_height + (per_column - 1) * 2 * args.halo, 2.16)
    if core_height < least_height:
        core_height = least_height
        core_width = fp.snap_up(core_height / args.aspect, 1.08)
    least_width = 2 * (sram_width + args.halo) + 20.0
    if core_width < least_width:
        sys.exit("floorplan_slice: core %.2f um wide leaves no logic column" % core_width)

    core = (args.margin, args.margin, args.margin + core_width, args.margin + core_height)
    die = (0.0, 0.0, core[2] + args.margin, core[3] + args.margin)
    utilisation = (fixed_area + tap_area) / (core_width * core_height)

    # ------------------------------------------------------------------------
    # Macro slots
    # ------------------------------------------------------------------------
    # Columns stand flush with the west and east core edges, so no short rows
    # are left outside them. Within a column the macros are spread evenly
    # from the north to the south core edge, on a 2.16 um grid that is common
    # to the rows and the M4 pin tracks.
    gap = (core_height - per_column * sram_height) / max(per_column - 1, 1)
    west_x = core[0]
    east_x = fp.snap_down(core[2] - sram_width, fp.SITE_WIDTH)
    slots = []
    for row in range(per_column):
        top = core[3] - row * (sram_height + gap)
        y = fp.snap_down(top - sram_height, 2.16)
        if row == per_column - 1:
            y = core[1]
        slots.append((west_x, y, "MY"))
        slots.append((east_x, y, "R0"))

    os.makedirs(args.out, exist_ok=True)

    fp.write_if_changed(os.path.join(args.out, "floorplan.mk"), (
        "# Written by flow/floorplan_slice.py from the synthesised netlist\n"
        "export DIE_AREA  = %.3f %.3f %.3f %.3f\n"
        "export CORE_AREA = %.3f %.3f %.3f %.3f\n") % (die + core))

    slot_lines = "\n".join("  {%.3f %.3f %s}" % slot for slot in slots)
    fp.write_if_changed(os.path.join(args.out, "macros.tcl"), MACRO_SCRIPT % {
        "master": SRAM, "spill": SPILL_PATTERN, "slots": slot_lines})
    fp.write_if_changed(os.path.join(args.out, "pins.tcl"), PIN_SCRIPT)

    fp.write_json(os.path.join(args.out, "floorplan.json"), {
        "design": "kdir_slice",
        "die": die,
        "core": core,
        "utilisation": round(utilisation, 4),
        "target_utilisation": args.utilisation,
        "cells": census["cells"],
        "flops": census["flops"],
        "cell_area_um2": round(census["cell_area"], 2),
        "scan_area_um2": round(census["scan_area"], 2),
        "tap_area_um2": round(tap_area, 2),
        "macro_area_um2": round(census["macro_area"], 2),
        "macro_master": SRAM,
        "macro_halo": args.halo,
        "spill_pattern": SPILL_PATTERN,
        "slots": slots,
        "pin_side": "north",
        "max_routing_layer": "M6",
    })
    print("floorplan_slice: %d cells, %d flops, %d macros, core %.2f x %.2f um, "
          "utilisation %.1f%%" % (census["cells"], census["flops"], len(srams),
                                 core_width, core_height, 100 * utilisation))


MACRO_SCRIPT = """\
# Written by flow/floorplan_slice.py; slots are {x y orientation}, north first
set slots {
%(slots)s
}

# Spill ways take the north pair, primary ways follow in name order
set spill   {}
set primary {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "%(master)s"} {
    continue
  }
  if {[string match -nocase {%(spill)s} [$inst getName]]} {
    lappend spill [$inst getName]
  } else {
    lappend primary [$inst getName]
  }
}
if {[llength $spill] != 2} {
  error "macros.tcl: [llength $spill] spill ways match {%(spill)s}, expected 2"
}
set ways [concat [lsort -dictionary $spill] [lsort -dictionary $primary]]
if {[llength $ways] > [llength $slots]} {
  error "macros.tcl: [llength $ways] ways for [llength $slots] slots"
}

foreach name $ways slot [lrange $slots 0 [expr {[llength $ways] - 1}]] {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
"""

PIN_SCRIPT = """\
# Written by flow/floorplan_slice.py: every signal pin on the north edge
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend names [$bterm getName]
}
set_io_pin_constraint -region top:* -pin_names $names
"""


if __name__ == "__main__":
    main()
