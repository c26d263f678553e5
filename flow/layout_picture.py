# Layout picture of a placed or routed database
#
# Run as: openroad -python -no_splash -exit flow/layout_picture.py DB PNG
# Cells are coloured by their top-level unit, macros are grey, and the kept
# M7 stripes are drawn as light columns over everything. A legend to the right
# of the die names each colour with its count of cells.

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
TEXT = (225, 225, 230)

# 5 x 8 glyphs, one byte a row from the top, the low five bits from the left
FONT = {
    "a": "00000e010f110f00", "b": "10101e1111111e00", "c": "00000f1010100f00", "d": "01010f1111110f00",
    "e": "00000e111f100e00", "f": "06081e0808080800", "g": "00000f11110f010e", "h": "10101e1111111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515151500", "n": "00001e1111111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000f100e011e00", "t": "08081e0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00", "0": "0e11131519110e00", "1": "040c040404040e00",
    "2": "0e11010204081f00", "3": "1e01010e01011e00", "4": "02060a121f020200", "5": "1f101e0101110e00",
    "6": "0608101e11110e00", "7": "1f01020408080800", "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "M": "111b151511111100", "_": "000000000000001f", "*": "0004150e15040000", "(": "0204080808040200",
    ")": "0804020202040800", ",": "00000000000c0408", ".": "00000000000c0c00", "-": "0000000e00000000",
    "/": "0102020408081000", " ": "0000000000000000",
}
TEXT_SCALE = 2
ADVANCE = 6 * TEXT_SCALE
LINE = 13 * TEXT_SCALE
SWATCH = 8 * TEXT_SCALE
MARGIN = 8 * TEXT_SCALE


def unit_of(name):
    for prefix in UNIT_COLOURS:
        if name.startswith(prefix):
            return prefix
    return None


def shade_stripe(area):
    blend = area.astype(numpy.uint16) * 3 // 4 + numpy.array(STRIPE, dtype=numpy.uint16) // 4
    area[:] = blend.astype(numpy.uint8)


def draw_text(panel, top, left, text):
    for index, char in enumerate(text):
        rows = bytes.fromhex(FONT[char])
        x = left + index * ADVANCE
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * TEXT_SCALE
                    panel[y:y + TEXT_SCALE, x + column * TEXT_SCALE:x + (column + 1) * TEXT_SCALE] = TEXT


def legend(cells, macros):
    """A top-down panel with one line for each colour that the picture uses."""
    entries = [("%s*" % prefix, UNIT_COLOURS[prefix], cells[prefix]) for prefix in UNIT_COLOURS if cells[prefix]]
    entries.append(("other cells", OTHER, cells[None]))
    entries.append(("macros", MACRO, macros))
    entries.append(("kept M7 stripes", None, None))

    name_width = max(len(name) for name, _, _ in entries)
    count_width = max(len(str(count)) for _, _, count in entries if count is not None)
    text_left = MARGIN + SWATCH + ADVANCE
    width = text_left + (name_width + 2 + count_width) * ADVANCE + MARGIN
    height = 2 * MARGIN + (len(entries) + 2) * LINE
    panel = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    panel[:, :] = BACKGROUND

    top = MARGIN
    draw_text(panel, top, MARGIN, "unit")
    draw_text(panel, top, text_left + (name_width + 2 + count_width - 5) * ADVANCE, "cells")
    top += 2 * LINE
    for name, colour, count in entries:
        swatch = panel[top:top + SWATCH, MARGIN:MARGIN + SWATCH]
        if colour is None:
            swatch[:] = CORE
            shade_stripe(swatch[:, SWATCH // 4:3 * SWATCH // 4])
        else:
            swatch[:] = colour
        draw_text(panel, top, text_left, name)
        if count is not None:
            text = str(count)
            draw_text(panel, top, text_left + (name_width + 2 + count_width - len(text)) * ADVANCE, text)
        top += LINE
    return panel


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
    cells = dict.fromkeys([*UNIT_COLOURS, None], 0)
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "ENDCAP"):
            continue
        box = inst.getBBox()
        if master.isBlock():
            colour = MACRO
            macros += 1
        else:
            unit = unit_of(inst.getName())
            colour = UNIT_COLOURS[unit] if unit else OTHER
            cells[unit] += 1
        pixels[px(box.yMin()):max(px(box.yMax()), px(box.yMin()) + 1),
               px(box.xMin()):max(px(box.xMax()), px(box.xMin()) + 1)] = colour

    # shade the kept M7 stripes
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        shade_stripe(pixels[px(box.yMin()):px(box.yMax()), px(box.xMin()):px(box.xMax())])

    # add the legend to the right, its top level with the die's
    panel = legend(cells, macros)
    canvas = numpy.zeros((max(height, panel.shape[0]), width + panel.shape[1], 3), dtype=numpy.uint8)
    canvas[:, :] = BACKGROUND
    canvas[:height, :width] = pixels
    canvas[canvas.shape[0] - panel.shape[0]:, width:] = panel[::-1]

    write_png(picture, canvas)
    print("layout_picture: wrote %s (%d x %d)" % (picture, canvas.shape[1], canvas.shape[0]))


if __name__ == "__main__":
    main()
