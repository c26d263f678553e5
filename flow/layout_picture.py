# Layout picture of a placed or routed database
#
# Run as: openroad -python -no_splash -exit flow/layout_picture.py DB PNG
# Cells are coloured by their top-level unit, macros are grey, and the kept
# M7 stripes are drawn as light columns over everything.

import struct
import sys
import zlib

import numpy
import odb

SCALE = 4
UNIT_COLOURS = {
    "u_parser": (230, 120, 40),
    "u_ingress": (240, 170, 60),
    "u_classifier": (200, 200, 40),
    "u_buffer_manager": (60, 140, 220),
    "u_scheduler": (120, 80, 200),
    "u_framer": (40, 180, 120),
    "u_egress": (60, 200, 180),
    "u_lane": (20, 120, 80),
    "u_frame_timer": (220, 60, 140),
    "u_servo": (200, 40, 60),
    "u_regs": (150, 150, 150),
    "u_csr_port": (110, 110, 110),
    "u_option_switch": (90, 60, 30),
}
OTHER = (70, 70, 70)
MACRO = (170, 170, 185)
BACKGROUND = (16, 16, 24)
CORE = (32, 32, 44)
STRIPE = (255, 255, 255)


def colour_of(name):
    for prefix, colour in UNIT_COLOURS.items():
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    per_um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # rasterize at SCALE pixels per um
    def px(value):
        return int(round(value * SCALE / per_um))

    width, height = px(die.xMax()), px(die.yMax())
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND
    pixels[px(core.yMin()):px(core.yMax()), px(core.xMin()):px(core.xMax())] = CORE

    # draw cells, then macros on top
    print("layout_picture: drawing %d instances" % len(block.getInsts()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "ENDCAP"):
            continue
        box = inst.getBBox()
        colour = MACRO if master.isBlock() else colour_of(inst.getName())
        pixels[px(box.yMin()):max(px(box.yMax()), px(box.yMin()) + 1),
               px(box.xMin()):max(px(box.xMax()), px(box.xMin()) + 1)] = colour

    # shade the kept M7 stripes
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        area = pixels[px(box.yMin()):px(box.yMax()), px(box.xMin()):px(box.xMax())]
        area[:] = (area.astype(numpy.uint16) * 3 // 4 + numpy.array(STRIPE, dtype=numpy.uint16) // 4).astype(numpy.uint8)

    write_png(picture, pixels)
    print("layout_picture: wrote %s (%d x %d)" % (picture, width, height))


if __name__ == "__main__":
    main()
