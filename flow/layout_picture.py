# Routed layout picture
# Usage: $PYTHON_EXE flow/layout_picture.py GDS PNG WIDTH HEIGHT [SPARES.csv]
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
spares = sys.argv[5] if len(sys.argv) > 5 else None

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

# Mark each spare-cell island with a yellow square of about ten pixels
if spares:
    islands = {}
    with open(spares) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            islands.setdefault(row["island"], []).append((float(row["x_um"]), float(row["y_um"])))
    if not islands:
        sys.exit(f"picture: no spares in {spares}")
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(db.LayerInfo(999, 0, "spares"))
    die = top.dbbox()
    side = 5 * max(die.width() / width, die.height() / height)
    for points in islands.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        box = db.DBox(x - side, y - side, x + side, y + side)
        for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + side / 3),
                     db.DBox(box.left, box.top - side / 3, box.right, box.top),
                     db.DBox(box.left, box.bottom, box.left + side / 3, box.top),
                     db.DBox(box.right - side / 3, box.bottom, box.right, box.top)):
            top.shapes(marker).insert(edge)
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0@1"
    properties.fill_color = 0xFFE000
    properties.frame_color = 0xFFE000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"picture: {len(islands)} spare islands marked")

# Draw the whole die
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"picture: wrote {png}")
