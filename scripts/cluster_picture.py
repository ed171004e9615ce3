# Cluster overview picture
# Usage: klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r scripts/cluster_picture.py
# Draws the top's own M7 wires, so that the network bands show as the empty stripes over the slices, with the
# slices, the mask SRAM, the PLL and its 10 um halo as labelled boxes. Nothing inside the macros is drawn.
import pya

pixels = int(width) if "width" in globals() else 900
halo = 10.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Copy the top's own M7 shapes onto a layer of their own
m7 = layout.find_layer(70, 0)
wires = layout.layer(1070, 0)
if m7 is not None:
    for shape in top.shapes(m7).each():
        top.shapes(wires).insert(shape)

# Draw the macros, the halo and their names
boxes = layout.layer(1001, 0)
halos = layout.layer(1002, 0)
labels = layout.layer(1003, 0)
names = {"scu_slice": "slice", "fakeram7_128x64": "mask SRAM", "scu_pll": "PLL"}
for inst in top.each_inst():
    cell = inst.cell.name
    if cell not in names:
        continue
    box = inst.bbox()
    top.shapes(boxes).insert(box)
    top.shapes(labels).insert(pya.Text(names[cell], pya.Trans(box.center())))
    if cell == "scu_pll":
        top.shapes(halos).insert(box.enlarged(int(halo / dbu), int(halo / dbu)))

# Show only the top cell's own shapes on the copied layers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "8")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
styles = [(1070, 0xd03030, 0xd03030, 0), (1002, 0x2060c0, 0x2060c0, 1), (1001, 0x404040, 0xe8e8e8, 0),
          (1003, 0x000000, 0x000000, 1)]
for layer, frame, fill, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.transparent = layer != 1001
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 0
view.zoom_fit()
box = top.dbbox()
height = int(pixels * box.height() / box.width())
print(f"cluster_picture: {top.name} {box.width():.1f} x {box.height():.1f} um, {pixels} x {height} pixels")
view.save_image(png, pixels, height)
