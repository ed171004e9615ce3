# Routed layout picture
# Usage: klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r scripts/gds_picture.py
# Only the routing layers M2 to M9 are drawn, each in its own colour, so that the wiring shows over the cells.
import pya

pixels = int(width) if "width" in globals() else 1200
colours = {20: 0x3050ff, 30: 0x20b040, 40: 0xe08020, 50: 0xc040c0, 60: 0x20c0c0, 70: 0xd03030, 80: 0x808080,
           90: 0x404040}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.fill_color = colours[info.layer]
    properties.frame_color = colours[info.layer]
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
height = int(pixels * box.height() / box.width())
print(f"gds_picture: {cell.name} {box.width():.1f} x {box.height():.1f} um, {pixels} x {height} pixels")
view.save_image(png, pixels, height)
