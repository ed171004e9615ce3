# Layout picture
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH] [MARKS] [X0,Y0,X1,Y1]
# Standard cells are shaded by density, macros filled, pins red and routing blockages hatched. MARKS, if given, is
# "spares" to outline each spare group in magenta, or a file of net names whose wires are drawn in magenta. The last
# argument, in micrometres, shows only that window.
import struct
import sys
import zlib

import odb

database_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
marks = sys.argv[4] if len(sys.argv) > 4 else ""

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
if len(sys.argv) > 5:
    window = [int(float(value) * block.getDbUnitsPerMicron()) for value in sys.argv[5].split(",")]
    die = odb.Rect(*window)
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
print(f"layout_picture: {block.getName()} {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {width} x {height} pixels")

# Count standard-cell area in each pixel
coverage = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock() or inst.getMaster().getType() == "BLOCK":
        macros.append(box)
        continue
    x0 = (box.xMin() - die.xMin()) * scale
    x1 = (box.xMax() - die.xMin()) * scale
    y0 = (box.yMin() - die.yMin()) * scale
    y1 = (box.yMax() - die.yMin()) * scale
    for py in range(int(y0), min(height - 1, int(y1)) + 1):
        for px in range(int(x0), min(width - 1, int(x1)) + 1):
            overlap_x = min(x1, px + 1) - max(x0, px)
            overlap_y = min(y1, py + 1) - max(y0, py)
            if overlap_x > 0 and overlap_y > 0:
                coverage[py][px] += overlap_x * overlap_y

# Paint cells, macros, blockages and pins
image = [[(255, 255, 255)] * width for _ in range(height)]
for py in range(height):
    for px in range(width):
        shade = int(255 - 170 * min(1.0, coverage[py][px]))
        image[py][px] = (shade, shade, 255 if coverage[py][px] > 0 else 255)


def fill(box, color, hatch=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for py in range(y0, y1 + 1):
        for px in range(x0, x1 + 1):
            edge = px in (x0, x1) or py in (y0, y1)
            if edge or not hatch or (px + py) % 6 == 0:
                image[py][px] = color


for box in macros:
    fill(box, (60, 140, 60))
for blockage in block.getObstructions():
    fill(blockage.getBBox(), (200, 120, 0), hatch=True)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            fill(box, (220, 0, 0))

# Mark the spare groups or the named nets
mark_color = (230, 0, 200)
if marks == "spares":
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        group = "_".join(name.split("_")[:3])
        box = inst.getBBox()
        low = groups.setdefault(group, [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        groups[group] = [min(low[0], box.xMin()), min(low[1], box.yMin()), max(low[2], box.xMax()), max(low[3], box.yMax())]
    margin = int(2.0 / scale)
    for x0, y0, x1, y1 in groups.values():
        fill(odb.Rect(x0 - margin, y0 - margin, x1 + margin, y1 + margin), mark_color)
    print(f"layout_picture: {len(groups)} spare groups marked")
elif marks:
    with open(marks) as names:
        wanted = [line.split()[-1] for line in names if line.strip()]
    drawn = 0
    for name in wanted:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        previous = None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None:
                    fill(odb.Rect(min(previous[0], point[0]), min(previous[1], point[1]),
                                  max(previous[0], point[0]), max(previous[1], point[1])), mark_color)
                previous = point
            elif step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                previous = None
        drawn += 1
    print(f"layout_picture: {drawn} of {len(wanted)} nets drawn")

# Write the PNG, north up
rows = b"".join(b"\x00" + bytes(channel for pixel in image[py] for channel in pixel) for py in reversed(range(height)))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"layout_picture: wrote {png_file}")
