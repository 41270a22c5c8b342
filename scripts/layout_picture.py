# Draws a placed or routed database as a small PNG: cell density, macros, spare gates, pins.
# openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()

# CANVAS
height = 720
scale = height / die.dy()
width = int(die.dx() * scale) + 1
density = [[0.0] * width for _ in range(height)]
colour = [[None] * width for _ in range(height)]


def pixels(box):
    left = int((box.xMin() - die.xMin()) * scale)
    right = int((box.xMax() - die.xMin()) * scale)
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = height - 1 - int((box.yMin() - die.yMin()) * scale)
    return max(left, 0), min(right, width - 1), max(top, 0), min(bottom, height - 1)


# CELLS AND MACROS
pixel_area = (1.0 / scale) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    left, right, top, bottom = pixels(box)
    if master.isBlock():
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = x in (left, right) or y in (top, bottom)
                colour[y][x] = (40, 40, 90) if edge else (110, 110, 180)
    elif master.isCore() and not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        share = box.getDX() * box.getDY() / pixel_area
        middle_y = (top + bottom) // 2
        middle_x = (left + right) // 2
        density[middle_y - middle_y % 4][middle_x - middle_x % 4] += share

# SPARE GATES AND REVISION TIES
for instance in block.getInsts():
    name = instance.getName()
    if name.startswith("spare_"):
        shade = (230, 140, 20)
    elif "u_revision_id" in name and ".u_tie_" in name:
        shade = (20, 160, 60)
    else:
        continue
    left, right, top, bottom = pixels(instance.getBBox())
    for y in range(max(top - 1, 0), min(bottom + 2, height)):
        for x in range(max(left - 1, 0), min(right + 2, width)):
            if colour[y][x] is None:
                colour[y][x] = shade

# PINS
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            left, right, top, bottom = pixels(shape)
            for y in range(max(top - 1, 0), min(bottom + 2, height)):
                for x in range(max(left - 1, 0), min(right + 2, width)):
                    colour[y][x] = (200, 30, 30)

# PNG
rows = []
for y in range(height):
    row = bytearray([0])
    for x in range(width):
        if colour[y][x] is not None:
            row += bytes(colour[y][x])
        else:
            fill = min(density[y - y % 4][x - x % 4] / 16.0, 1.0)
            shade = int(250 - 150 * fill)
            row += bytes((shade, shade + 4 if shade < 250 else 250, 250))
    rows.append(bytes(row))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
