# -----------------------------------------------------------------------------
# layout_picture.py  PNG picture of a level's GDS
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png
#        [-rd width=800]
# Draws the routing layers of the top cell, with the kit's layer colours where
# the platform's .lyp is found, at a fixed width.
import os

import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms", "asap7", "KLayout", "asap7.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Routing layers only, filled solid, so that a large block reads at this size
shown = ("M2", "M3", "M4", "M5", "M6", "M7")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 4 and words[3] in shown and words[4] == "drawing"
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height} from {gds}")
