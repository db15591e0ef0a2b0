import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["BUILD_DIR"]
pictures = os.path.join(build, "pictures")

view = pya.LayoutView()
view.load_layout(os.path.join(build, "final", "merope_rx.gds"), False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# ROUTED
# Only the routing layers are drawn, because the cell layers hide the wiring at this scale.
shown = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(os.path.join(pictures, "merope_rx_routed.png"), 2400, 1720)
view.save_image(os.path.join(pictures, "merope_rx_routed_small.png"), 1200, 860)
print("picture: merope_rx_routed.png, merope_rx_routed_small.png")

# DECAPS AND SPARES
# The GDS keeps no instance names, so decaps and spare clusters are read from the DEF and drawn on marker layers
# over the cell boundaries.
widths = {"sg13g2_decap_8": 3.36, "sg13g2_decap_4": 1.92}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
decaps = []
clusters = {}
units = 1000
with open(os.path.join(build, "final", "merope_rx.def")) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if not match:
            continue
        name, cell, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if cell in widths:
            decaps.append((x / units, y / units, widths[cell]))
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            box = clusters.setdefault(spare.group(1), [x / units, y / units, x / units, y / units])
            box[0] = min(box[0], x / units)
            box[1] = min(box[1], y / units)
            box[2] = max(box[2], x / units + 4.0)
            box[3] = max(box[3], y / units + 3.78)

layout = view.cellview(0).layout()
top = layout.top_cell()
decap_layer = layout.layer(255, 1)
spare_layer = layout.layer(255, 2)
macro_layer = layout.layer(255, 3)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        top.shapes(macro_layer).insert(instance.bbox())
top.shapes(macro_layer).insert(pya.Box(top.bbox()).enlarged(-1, -1))
for x, y, width in decaps:
    top.shapes(decap_layer).insert(pya.DBox(x, y, x + width, y + 3.78))
for x0, y0, x1, y1 in clusters.values():
    top.shapes(spare_layer).insert(pya.DBox(x0 - 6.0, y0 - 6.0, x1 + 6.0, y1 + 6.0))

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()
for source, color, pattern in (("255/3@1", 0x606060, 1), ("255/2@1", 0xd00000, 0), ("255/1@1", 0x2060ff, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.begin_layers(), properties)

view.save_image(os.path.join(pictures, "merope_rx_decap.png"), 2400, 1720)
print(f"picture: merope_rx_decap.png, {len(decaps)} decaps, {len(clusters)} spare clusters")
