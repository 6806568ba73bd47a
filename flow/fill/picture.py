import sys

import klayout.db as db
import klayout.lay as lay

# a region of the delivered GDS, wires and fill of Metal2 to Metal5 and TopMetal1
gds, png = sys.argv[1], sys.argv[2]
x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])
LAYERS = [("Metal2", 10, "#3060ff"), ("Metal3", 30, "#20b040"), ("Metal4", 50, "#e0a000"),
          ("Metal5", 67, "#d03030"), ("TopMetal1", 126, "#8040c0")]

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, number, color in LAYERS:
    for datatype, pattern in ((0, 0), (22, 5)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = f"{name} {'fill' if datatype else 'wires'}"
        node.fill_color = node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(png, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
print(f"picture: {png}, {x2 - x1:.0f} x {y2 - y1:.0f} um at ({x1}, {y1})")
