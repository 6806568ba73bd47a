import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_file, picture = sys.argv[1], sys.argv[2], sys.argv[3]
x, y, left_edge, right_edge = (float(value) for value in sys.argv[4:8])
labels = sys.argv[8:]
span = 2.4

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier_levels = 20
shown = {(8, 0), (19, 0), (189, 4), (6, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()
# cell names
layout = view.cellview(0).layout()
top = layout.top_cell()
names = layout.layer(255, 0)
for label in labels:
    text, label_x, label_y = label.split(",")
    top.shapes(names).insert(db.DText(text, float(label_x), float(label_y)))
properties = lay.LayerPropertiesNode()
properties.source = "255/0@1"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.set_config("default-text-size", "0.12")
view.set_config("text-font", "0")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(x - span, y - span * 0.75, x + span, y + span * 0.75))

ruler = lay.Annotation()
ruler.p1 = db.DPoint(left_edge, y)
ruler.p2 = db.DPoint(right_edge, y)
ruler.fmt = "$(sprintf('%.3f um, M1.b 0.180 um',abs(D)))"
ruler.style = lay.Annotation.StyleArrowBoth
view.insert_annotation(ruler)
view.save_image_with_options(picture, 1400, 1050, 0, 0, 0, db.DBox(), False)
