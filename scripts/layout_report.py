#!/usr/bin/env python3
# ============================================================================
# layout_report.py
# Sizes, utilisation and channels of a placed level
# ============================================================================

import argparse
import os
import re
import shutil
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLICE = "kdir_slice"


def fail(message):
    print("layout_report: FAIL, %s" % message, flush=True)
    sys.exit(1)


# OpenROAD's Python holds the odb module; plain Python starts it.
try:
    import odb
except ImportError:
    if os.environ.get("KDIR_LAYOUT_REPORT_INNER"):
        fail("openroad -python has no odb module")
    if shutil.which("openroad") is None:
        fail("openroad is not on the PATH")
    os.environ["KDIR_LAYOUT_REPORT_INNER"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


def figure(name, value, digits=2):
    if isinstance(value, int):
        print("FIGURE layout_%s %d" % (name, value))
    else:
        print("FIGURE layout_%s %.*f" % (name, digits, value))


def main():
    parser = argparse.ArgumentParser(description="Sizes, utilisation and channels of a placed level")
    parser.add_argument("odb", help="database of the level")
    parser.add_argument("--case", help="Python file run on the loaded block first, to damage it")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail("no database %s" % args.odb)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail("%s holds no design" % args.odb)
    block = chip.getBlock()
    if args.case:
        exec(open(args.case).read(), {"block": block, "database": database, "odb": odb})
    units = float(block.getDbUnitsPerMicron())

    def microns(value):
        return value / units

    # ------------------------------------------------------------------------
    # Die and core
    # ------------------------------------------------------------------------
    die = block.getDieArea()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        fail("%s has no core area" % args.odb)
    core_area = microns(core.dx()) * microns(core.dy())
    print("layout_report: %s in %s" % (block.getName(), args.odb))
    figure("die_width_um", microns(die.dx()), 3)
    figure("die_height_um", microns(die.dy()), 3)
    figure("core_width_um", microns(core.dx()), 3)
    figure("core_height_um", microns(core.dy()), 3)

    # ------------------------------------------------------------------------
    # Cells and utilisation
    # ------------------------------------------------------------------------
    # Utilisation counts cells, taps and macros over the core, as the
    # floorplan does. Fill and decap are left out.
    cells = taps = 0
    cell_area = tap_area = macro_area = 0.0
    macros = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth()) * microns(master.getHeight())
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macros.append(inst)
            macro_area += area
        elif TAP.match(master.getName()):
            taps += 1
            tap_area += area
        elif not PHYSICAL.match(master.getName()):
            cells += 1
            cell_area += area
    if cells == 0:
        fail("%s holds no standard cells" % args.odb)
    if unplaced:
        fail("%d instances of %s are not placed" % (unplaced, block.getName()))

    figure("standard_cells", cells)
    figure("taps", taps)
    figure("macros", len(macros))
    figure("standard_cell_area_um2", cell_area, 1)
    figure("macro_area_um2", macro_area, 1)
    figure("utilisation_pct", 100.0 * (cell_area + tap_area + macro_area) / core_area)

    # ------------------------------------------------------------------------
    # Channels and strips at the top
    # ------------------------------------------------------------------------
    slices = [inst for inst in macros if inst.getMaster().getName() == SLICE]
    if not slices:
        print("layout_report: PASS, %s (no %s instances, so no channels)" % (block.getName(), SLICE))
        return 0
    if len(slices) != 8:
        fail("%d instances of %s, expected 8" % (len(slices), SLICE))

    rows = {}
    for inst in slices:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox())
    if len(rows) != 2:
        fail("the slices stand in %d rows, expected 2" % len(rows))
    south, north = [sorted(rows[y], key=lambda box: box.xMin()) for y in sorted(rows)]

    gaps = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            gaps.append(microns(east.xMin() - west.xMax()))
    if min(gaps) < 0:
        fail("slices overlap in a row (channel %.3f um)" % min(gaps))
    between_rows = microns(min(box.yMin() for box in north) - max(box.yMax() for box in south))
    if between_rows < 0:
        fail("the slice rows overlap")

    north_edge = max(box.yMax() for box in north)
    south_edge = min(box.yMin() for box in south)
    west_edge = min(box.xMin() for box in north + south)
    east_edge = max(box.xMax() for box in north + south)
    figure("channel_min_um", min(gaps), 3)
    figure("channel_max_um", max(gaps), 3)
    figure("channel_between_rows_um", between_rows, 3)
    figure("strip_north_um", microns(core.yMax() - north_edge), 3)
    figure("strip_south_um", microns(south_edge - core.yMin()), 3)
    figure("margin_west_um", microns(west_edge - core.xMin()), 3)
    figure("margin_east_um", microns(core.xMax() - east_edge), 3)

    # Each strip's cell rows start beyond a keep-out from the slice edge.
    above = [row.getBBox().yMin() for row in block.getRows() if row.getBBox().yMin() >= north_edge]
    below = [row.getBBox().yMax() for row in block.getRows() if row.getBBox().yMax() <= south_edge]
    if not above or not below:
        fail("no cell rows %s the slices" % ("above" if not above else "below"))
    figure("channel_north_strip_um", microns(min(above) - north_edge), 3)
    figure("channel_south_strip_um", microns(south_edge - max(below)), 3)

    print("layout_report: PASS, %s" % block.getName())
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit:
        raise
    except Exception as error:
        fail("crashed: %s: %s" % (type(error).__name__, error))
    sys.exit(status)
