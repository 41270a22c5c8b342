# The four port bands of the rule-lane region side by side: rule macro,
# cells, free spares (blue), taken spares (red) and the rerouted nets' wires.
# openroad -python -exit meco/bands.py DATABASE.odb PLAN PICTURE.png
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

taken = set()
routed = set()
for line in open(sys.argv[2]):
    words = line.split()
    if words[0] == "spare":
        taken.add(words[1])
        routed.add(words[3].replace("\\", ""))
        routed.update(word.split("=", 1)[1].replace("\\", "") for word in words[4:])
    elif words[0] == "load":
        routed.add(words[3].replace("\\", ""))

# BANDS
bands = []
for port in range(4):
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_port%d_" % port)]
    if not spares:
        sys.exit("bands: no spare gates in band %d" % port)
    boxes = [inst.getBBox() for inst in spares]
    bands.append((block.getCoreArea().xMin(), min(box.yMin() for box in boxes) - 2 * unit,
                  max(box.xMax() for box in boxes) + 4 * unit, max(box.yMax() for box in boxes) + 2 * unit))
scale = 6.0 / unit
gap = 12
panel_height = int(max(top - bottom for left, bottom, right, top in bands) * scale) + 1
widths = [int((right - left) * scale) + 1 for left, bottom, right, top in bands]
width = sum(widths) + gap * 3
height = panel_height
colour = [[(255, 255, 255)] * width for _ in range(height)]


def paint(port, box, rgb, outline=False):
    left, bottom, right, top = bands[port]
    offset = sum(widths[:port]) + gap * port
    x0 = max(int((box.xMin() - left) * scale), 0)
    x1 = min(int((box.xMax() - left) * scale), widths[port] - 1)
    y0 = max(int((box.yMin() - bottom) * scale), 0)
    y1 = min(int((box.yMax() - bottom) * scale), panel_height - 1)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            colour[panel_height - 1 - y][offset + x] = rgb


def overlaps(port, box):
    left, bottom, right, top = bands[port]
    return box.xMax() > left and box.xMin() < right and box.yMax() > bottom and box.yMin() < top


# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    for port in range(4):
        if not overlaps(port, box):
            continue
        if master.isBlock():
            paint(port, box, (150, 150, 200))
            paint(port, box, (40, 40, 90), outline=True)
        elif inst.getName().startswith("spare_port"):
            paint(port, box, (60, 110, 220))
        elif master.isCore() and not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
            paint(port, box, (215, 215, 215))

# WIRES OF THE REROUTED NETS
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getName().replace("\\", "") not in routed or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for port in range(4):
                if overlaps(port, box):
                    paint(port, box, (20, 150, 60))

# Taken spares last, with a ring 1.5 um out, so that a small cell shows
for inst in block.getInsts():
    if inst.getName() not in taken:
        continue
    box = inst.getBBox()
    ring = odb.Rect(box.xMin() - int(1.5 * unit), box.yMin() - int(1.5 * unit), box.xMax() + int(1.5 * unit), box.yMax() + int(1.5 * unit))
    for port in range(4):
        if overlaps(port, box):
            paint(port, box, (220, 30, 30))
            paint(port, ring, (220, 30, 30), outline=True)

# PNG
rows = [b"\x00" + b"".join(bytes(pixel) for pixel in row) for row in colour]
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[3], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
print("bands: %d spares taken, %d nets drawn, %d x %d pixels" % (len(taken), len(routed), width, height))
