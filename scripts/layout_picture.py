# Layout picture
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH] [MARKS] [X0,Y0,X1,Y1] [BASE]
# Standard cells are shaded by density, macros filled, pins red and routing blockages hatched. MARKS, if given, is
# "spares" to outline each spare group in magenta, "gates" to draw each clock gate as a black square and the registers
# below it in a colour of its own, or a file of net names whose wires are drawn in magenta. The
# window, in micrometres, shows only that part of the die.
# BASE is the database that an ECO started from. With it, the nets of the MARKS file are drawn against the base:
# wiring new in DATABASE in red-magenta, wiring held from the base in dark slate, and the PLL (u_pll) with a black
# edge inside its 10 um halo, which is hatched and edged in orange. A legend in the top right corner repeats this.
import struct
import sys
import zlib
from collections import Counter

import odb

database_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
marks = sys.argv[4] if len(sys.argv) > 4 else ""
base_file = sys.argv[6] if len(sys.argv) > 6 else ""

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
    for py in range(max(0, int(y0)), min(height - 1, int(y1)) + 1):
        for px in range(max(0, int(x0)), min(width - 1, int(x1)) + 1):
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


def fill(box, color, hatch=False, outline=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for py in range(y0, y1 + 1):
        for px in range(x0, x1 + 1):
            if outline:
                if min(px - x0, x1 - px, py - y0, y1 - py) < outline:
                    image[py][px] = color
                continue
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
elif marks == "gates":
    # Colour each clock gate's registers alike, and draw the gate as a black square
    palette = [(230, 0, 200), (0, 150, 200), (240, 120, 0), (0, 170, 90), (150, 60, 220), (200, 30, 30)]
    gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")),
                   key=lambda inst: inst.getName())
    registers = 0
    for index, gate in enumerate(gates):
        color = palette[index % len(palette)]
        # Follow the gate's own tree through its buffers to the registers
        nets = [gate.findITerm("GCLK").getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms() if net else []:
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if load.getMaster().getName().startswith(("BUF", "INV")):
                    nets += [term.getNet() for term in load.getITerms() if term.isOutputSignal()]
                    continue
                fill(load.getBBox(), color)
                registers += 1
    size = int(1.2 / scale)
    for gate in gates:
        box = gate.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        fill(odb.Rect(x - size, y - size, x + size, y + size), (0, 0, 0))
    print(f"layout_picture: {len(gates)} clock gates and the {registers} registers below them marked")
elif marks and base_file:
    new_color, held_color, pll_edge = (235, 0, 140), (30, 50, 80), (0, 0, 0)
    halo_color, halo_hatch = (255, 130, 0), (245, 175, 100)
    print(f"layout_picture: new wiring {new_color} red-magenta, held wiring {held_color} dark slate, "
          f"halo {halo_color} orange, PLL edge {pll_edge} black")
    with open(marks) as names:
        wanted = [line.split()[-1] for line in names if line.strip()]
    base = odb.dbDatabase.create()
    odb.read_db(base, base_file)
    base_block = base.getChip().getBlock()

    def wire_shapes(net):
        shapes = []
        wire = net.getWire() if net is not None else None
        if wire is None:
            return shapes
        paths, path, piece = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                kind = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else piece.layer.getName()
                shapes.append((kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        # Take each RECT patch's offsets from the raw opcodes (14 is a RECT), because the path iterator skips
        # patches and the Python decoder cannot return their offsets
        offsets = [[wire.getData(i + k) for k in range(4)] for i in range(wire.length())
                   if wire.getOpcode(i) & 0x1F == 14]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            elif step == odb.dbWireDecoder.RECT:
                x0, y0, x1, y1 = offsets.pop(0)
                shapes.append((decoder.getLayer().getName(), point[0] + x0, point[1] + y0,
                               point[0] + x1, point[1] + y1))
        return shapes

    # Split each net's shapes into new and held
    # A shape is held when the same net has a shape of the same layer (or via) and rectangle in the base, and new
    # otherwise, so a base segment that the ECO cut back or split counts as new.
    new, held, missing, removed = [], [], [], 0
    for name in wanted:
        net = block.findNet(name)
        if net is None:
            missing.append(name)
            continue
        before = Counter(wire_shapes(base_block.findNet(name)))
        after = Counter(wire_shapes(net))
        new += [(name,) + shape for shape in (after - before).elements()]
        held += [(name,) + shape for shape in (after & before).elements()]
        removed += sum((before - after).values())
    if missing:
        sys.exit(f"layout_picture: ERROR: {len(missing)} nets are not in {database_file}: {' '.join(missing)}")

    # Mark the halo and the PLL
    pll = block.findInst("u_pll")
    if pll is None:
        sys.exit(f"layout_picture: ERROR: {database_file} has no instance u_pll")
    reach = int(10 * block.getDbUnitsPerMicron())
    box = pll.getBBox()
    halo = odb.Rect(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    thick = max(1, width // 200)
    fill(halo, (255, 255, 255))
    fill(halo, halo_hatch, hatch=True)
    fill(halo, halo_color, outline=thick)
    fill(box, (60, 140, 60))
    fill(box, pll_edge, outline=thick)

    # Draw held wiring under new wiring, each shape at least two pixels wide
    grow = int(0.5 / scale)
    for shapes, color in ((held, held_color), (new, new_color)):
        for name, kind, x0, y0, x1, y1 in shapes:
            fill(odb.Rect(x0 - grow, y0 - grow, x1 + grow, y1 + grow), color)

    # Count the shapes over the halo, where touching its edge is not over it
    def over_halo(shape):
        return shape[2] < halo.xMax() and shape[4] > halo.xMin() and shape[3] < halo.yMax() and shape[5] > halo.yMin()

    over = [shape for shape in new if over_halo(shape)]
    print(f"layout_picture: {len(new)} new shapes, {len(held)} held shapes, {len(over)} new shapes over the halo")
    micron = block.getDbUnitsPerMicron()
    for name, kind, x0, y0, x1, y1 in over:
        print(f"layout_picture: new over the halo: {name} {kind} ({x0 / micron:.3f}, {y0 / micron:.3f}) "
              f"({x1 / micron:.3f}, {y1 / micron:.3f})")
    held_over = Counter(shape[1] for shape in held if over_halo(shape))
    print(f"layout_picture: held shapes over the halo: "
          f"{', '.join(f'{kind} {count}' for kind, count in sorted(held_over.items())) or 'none'}")
    print(f"layout_picture: {removed} base shapes of these nets are not in {database_file} and are not drawn")
    clipped = [shape for shape in new + held if shape[2] < die.xMin() or shape[4] > die.xMax()
               or shape[3] < die.yMin() or shape[5] > die.yMax()]
    if clipped:
        print(f"layout_picture: {len(clipped)} shapes lie partly outside the window")

    # Draw the legend in the top right corner
    glyphs = {
        "A": (".#.", "#.#", "###", "#.#", "#.#"), "D": ("##.", "#.#", "#.#", "#.#", "##."),
        "E": ("###", "#..", "##.", "#..", "###"), "H": ("#.#", "#.#", "###", "#.#", "#.#"),
        "L": ("#..", "#..", "#..", "#..", "###"), "N": ("#..#", "##.#", "#.##", "#..#", "#..#"),
        "O": (".#.", "#.#", "#.#", "#.#", ".#."), "P": ("##.", "#.#", "##.", "#..", "#.."),
        "W": ("#...#", "#...#", "#.#.#", "#.#.#", ".#.#."),
    }
    size = max(1, width // 350)
    entries = [("NEW", new_color, False), ("HELD", held_color, False), ("HALO", halo_color, True),
               ("PLL", (60, 140, 60), False)]
    line = 8 * size
    right, top = width - 4, height - 4
    left = right - 30 * size
    for py in range(top - line * len(entries) - 2 * size, top + 1):
        for px in range(left, right + 1):
            edge = px in (left, right) or py in (top, top - line * len(entries) - 2 * size)
            image[py][px] = (0, 0, 0) if edge else (255, 255, 255)
    for row, (label, color, hatched) in enumerate(entries):
        base_y = top - line * (row + 1)
        for py in range(base_y, base_y + 5 * size):
            for px in range(left + 2 * size, left + 8 * size):
                if not hatched or (px + py) % 3 == 0 or py in (base_y, base_y + 5 * size - 1):
                    image[py][px] = color
        if label == "PLL":
            for py in range(base_y, base_y + 5 * size):
                for px in (left + 2 * size, left + 8 * size - 1):
                    image[py][px] = pll_edge
        x = left + 10 * size
        for letter in label:
            for gy, glyph_row in enumerate(glyphs[letter]):
                for gx, bit in enumerate(glyph_row):
                    if bit == "#":
                        for dy in range(size):
                            for dx in range(size):
                                image[base_y + (4 - gy) * size + dy][x + gx * size + dx] = (0, 0, 0)
            x += (len(glyphs[letter][0]) + 1) * size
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
