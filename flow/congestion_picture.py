# Congestion map of a globally routed database
#
# Run as: openroad -python -no_splash -exit flow/congestion_picture.py DB PNG REPORT
# Each gcell is coloured by its usage over capacity summed over M2 to M6, from
# dark blue (empty) through green and yellow to red (full) and white (overflow).
# The grid counts blockages as usage, so M7, whose kept stripes are blocked,
# is left out of the colour and only listed.

import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import SCALE, write_png  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MAPPED = ["M2", "M3", "M4", "M5", "M6"]
RAMP = [(0.0, (20, 30, 90)), (0.5, (40, 170, 90)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]


def colour_of(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def main():
    database, picture, report = sys.argv[1], sys.argv[2], sys.argv[3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("congestion_picture: %s has no gcell grid, so it was not globally routed" % database)
    per_um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]

    # Read usage and capacity of each gcell and layer
    cell_use = numpy.zeros((len(ys) - 1, len(xs) - 1))
    cell_cap = numpy.zeros((len(ys) - 1, len(xs) - 1))
    totals = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        used = capacity = 0
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                cap = grid.getCapacity(layer, i, j)
                use = grid.getUsage(layer, i, j)
                used += use
                capacity += cap
                if name in MAPPED:
                    cell_use[j, i] += use
                    cell_cap[j, i] += cap
        totals[name] = (used, capacity)
    worst = numpy.where(cell_cap > 0, cell_use / numpy.maximum(cell_cap, 1), 0.0)
    if sum(capacity for _, capacity in totals.values()) == 0:
        sys.exit("congestion_picture: the gcell grid holds no capacity")

    # Paint the gcells
    def px(value):
        return int(round(value * SCALE / per_um))

    pixels = numpy.zeros((px(die.yMax()), px(die.xMax()), 3), dtype=numpy.uint8)
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            pixels[px(ys[j]):px(ys[j + 1]), px(xs[i]):px(xs[i + 1])] = colour_of(worst[j, i])

    # Outline the macros
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            for x in (px(box.xMin()), px(box.xMax()) - 1):
                pixels[px(box.yMin()):px(box.yMax()), x] = (200, 200, 210)
            for y in (px(box.yMin()), px(box.yMax()) - 1):
                pixels[y, px(box.xMin()):px(box.xMax())] = (200, 200, 210)
    write_png(picture, pixels)

    # Summarize by layer and by gcell
    with open(report, "w") as out:
        out.write("layer  usage  capacity  used\n")
        for name in LAYERS:
            used, capacity = totals[name]
            share = 100.0 * used / capacity if capacity else 0.0
            out.write("%-5s %7d %9d %5.1f%%\n" % (name, used, capacity, share))
        cells = worst.size
        for level in (0.8, 0.9, 1.0):
            out.write("gcells above %3.0f%% over M2 to M6: %d of %d\n" % (100 * level, int((worst > level).sum()), cells))
    print("congestion_picture: wrote %s and %s" % (picture, report))


main()
