"""Draws a placed or routed database as a PNG: macros grey, standard cells coloured by unit.

Run inside OpenROAD: openroad -no_init -exit -python scripts/layout_picture.py -- DATABASE PICTURE [UM_PER_PIXEL]
"""

import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_ingest": (230, 160, 40),
    "u_energy_fifo": (250, 220, 90),
    "u_window_fifo": (250, 220, 90),
    "u_activity": (60, 170, 80),
    "u_frame_store": (70, 110, 220),
    "u_estimator": (150, 90, 210),
    "u_analysis": (210, 60, 70),
    "u_result_stream": (40, 200, 200),
    "u_reg_port": (120, 120, 40),
    "u_config_fe": (120, 120, 40),
    "u_config_core": (120, 120, 40),
}
OTHER = (150, 150, 150)
BACKGROUND = (20, 20, 28)
MACRO_FILL = (90, 90, 100)
MACRO_EDGE = (235, 235, 235)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    return UNIT_COLOURS.get(name.split(".")[0], OTHER)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    database_path, picture_path = arguments[0], arguments[1]
    um_per_pixel = float(arguments[2]) if len(arguments) > 2 else 0.25

    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None:
        sys.exit(f"layout_picture: can't read {database_path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu / um_per_pixel) + 1
    height = int(die.dy() / dbu / um_per_pixel) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(box, colour, edge=None):
        x0 = int((box.xMin() - die.xMin()) / dbu / um_per_pixel)
        x1 = max(x0, int((box.xMax() - die.xMin()) / dbu / um_per_pixel) - 1)
        y0 = int((box.yMin() - die.yMin()) / dbu / um_per_pixel)
        y1 = max(y0, int((box.yMax() - die.yMin()) / dbu / um_per_pixel) - 1)
        for y in range(y0, min(y1, height - 1) + 1):
            row = (height - 1 - y) * width
            for x in range(x0, min(x1, width - 1) + 1):
                on_edge = edge is not None and (x in (x0, x1) or y in (y0, y1))
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(edge if on_edge else colour)

    # cells first, macros over them
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        paint(inst.getBBox(), unit_of(inst))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            paint(inst.getBBox(), MACRO_FILL, MACRO_EDGE)

    write_png(picture_path, width, height, pixels)
    print(f"layout_picture: {picture_path}, {width} x {height} pixels at {um_per_pixel} um a pixel")


main()
