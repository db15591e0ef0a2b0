import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["BUILD_DIR"]

view = pya.LayoutView()
view.load_layout(os.path.join(build, "final", "merope_rx.gds"), False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Only the routing layers are drawn, because the cell layers hide the wiring at this scale.
shown = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(os.path.join(build, "pictures", "merope_rx_routed.png"), 2400, 1720)
print("picture: merope_rx_routed.png")
