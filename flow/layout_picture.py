# Layout picture of a GDS in KLayout batch mode:
#   klayout -zz -rd gds=FILE -rd png=FILE [-rd width=PIXELS] [-rd layers=68/20,69/20] -r flow/layout_picture.py
import os

import pya

gds = gds  # noqa: F821 (set by -rd)
png = png  # noqa: F821
pixels = int(globals().get("width", 2400))
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp")

view = pya.LayoutView()
view.load_layout(gds, 0)
if os.path.exists(lyp):
    view.load_layer_props(lyp)
view.max_hier()

# Only the named layers are shown, so that the grid and fill do not hide the wires
shown = globals().get("layers", "")
if shown:
    wanted = set(shown.split(","))
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = f"{node.source_layer}/{node.source_datatype}"
        node.visible = name in wanted
        view.set_layer_properties(layers, node)
        layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"layout_picture: {png} {pixels} x {height}")
