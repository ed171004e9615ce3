# Cluster overview picture
# Usage: klayout -zz -rd gds=GDS -rd def_file=DEF -rd lefs="LEF ..." -rd png=FILE -rd width=PIXELS -r scripts/cluster_picture.py
# Draws the top's own M7 wires, the network's M7 bands from the DEF's blockages, and the slices, the mask SRAM and
# the PLL with its 10 um halo as labelled boxes. Nothing inside the macros is drawn.
import re

import pya

pixels = int(width) if "width" in globals() else 900
halo = 10.0

source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu

# Read the macros' outlines from their LEFs
# The SRAM and PLL cells are empty in the GDS, so their boxes come from the LEF's SIZE.
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Start a picture layout of the top's outline
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
outline = picture.layer(1000, 0)
wires = picture.layer(1070, 0)
bands = picture.layer(1071, 0)
boxes = picture.layer(1001, 0)
halos = picture.layer(1002, 0)
labels = picture.layer(1003, 0)
cell.shapes(outline).insert(top.bbox())

# Copy the top's own M7 wires
m7 = source.find_layer(70, 0)
if m7 is not None:
    for shape in top.shapes(m7).each():
        cell.shapes(wires).insert(shape)

# Draw the M7 bands that the DEF blocks for the network
# The DEF's coordinates are in its own units, which the UNITS line gives.
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
band_count = 0
if section:
    for x1, y1, x2, y2 in re.findall(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0)):
        scale = 1.0 / units / dbu
        cell.shapes(bands).insert(pya.Box(int(int(x1) * scale), int(int(y1) * scale), int(int(x2) * scale),
                                          int(int(y2) * scale)))
        band_count += 1

# Draw the macros, the halo and their names
names = {"scu_slice": "slice", "fakeram7_128x64": "mask SRAM", "scu_pll": "PLL"}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in names:
        continue
    width_um, height_um = sizes[name]
    box = pya.Box(0, 0, int(round(width_um / dbu)), int(round(height_um / dbu))).transformed(inst.cplx_trans)
    cell.shapes(boxes).insert(box)
    cell.shapes(labels).insert(pya.Text(names[name], pya.Trans(box.center())))
    if name == "scu_pll":
        cell.shapes(halos).insert(box.enlarged(int(halo / dbu), int(halo / dbu)))

# Render the picture layers only
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
styles = [(1000, 0x000000, 0xffffff, 1, False), (1071, 0x4080ff, 0x4080ff, 5, True),
          (1070, 0xd03030, 0xd03030, 0, True), (1001, 0x404040, 0xd8d8d8, 0, True),
          (1002, 0x2060c0, 0x2060c0, 1, True), (1003, 0x000000, 0x000000, 1, True)]
for layer, frame, fill, dither, transparent in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = cell.dbbox()
height = int(pixels * extent.height() / extent.width())
print(f"cluster_picture: {top.name} {extent.width():.1f} x {extent.height():.1f} um, {band_count} M7 bands, "
      f"{pixels} x {height} pixels")
view.save_image(png, pixels, height)
