# Routed layout picture
# Usage: $PYTHON_EXE flow/layout_picture.py GDS PNG WIDTH HEIGHT
import os
import sys

import klayout.lay as lay

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Show M4 blue, M5 red and M6 green over the cell outlines
colours = {"40/": 0x3060FF, "50/": 0xFF4040, "60/": 0x30C040}
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = False
    for prefix, colour in colours.items():
        if node.source.startswith(prefix):
            node.visible = True
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1
    view.set_layer_properties(layer, node)
    layer.next()

# Draw the whole die
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"picture: wrote {png}")
