import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture_eco.py DEF SPARES_USED ECO_REPORT PNG LEF...
def_file, used_file, report_file, png_file, *lef_files = sys.argv[1:]

sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                master = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
                master = None

with open(used_file) as handle:
    used = {line.strip() for line in handle if line.strip() and not line.startswith('#')}
edited = None
with open(report_file) as handle:
    for line in handle:
        if line.startswith('nets_edited '):
            edited = {name.strip('{}') for name in line.split()[2:]}
if not used or not edited:
    sys.exit('no spares in use in %s or no edited nets in %s' % (used_file, report_file))
groups = {re.sub(r'_[a-z]+\d+$', '', name) for name in used}

with open(def_file) as handle:
    text = handle.read()
match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
if not match:
    sys.exit('%s: no UNITS line' % def_file)
units = float(match.group(1))

# kinds, drawn in this order and colour
kinds = [
    ('cell', 0x3b4f5e),
    ('group', 0xd98c1f),
    ('used', 0xe8312c),
    ('Metal2', 0x3f7fff),
    ('Metal3', 0x2ec25a),
    ('Metal4', 0xf2e22c),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('eco')
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(kinds)}

section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
if not section:
    sys.exit('%s: no COMPONENTS section' % def_file)
boxes = []
found = set()
group_boxes = {}
for entry in section.group(1).split(';'):
    match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith('sg13g2_fill') or 'decap' in master or master not in sizes:
        continue
    width, height = sizes[master]
    left, bottom = int(x) / units, int(y) / units
    box = db.DBox(left, bottom, left + width, bottom + height)
    if name in used:
        kind = 'used'
        found.add(name)
        group = re.sub(r'_[a-z]+\d+$', '', name)
        group_boxes[group] = box if group not in group_boxes else group_boxes[group] + box
    elif re.sub(r'_[a-z]+\d+$', '', name) in groups:
        kind = 'group'
    else:
        kind = 'cell'
    boxes.append((kind, box))
if found != used:
    sys.exit('spares in use not in %s: %s' % (def_file, ', '.join(sorted(used - found))))

# The wires are drawn wider than they are, so that they show at this scale.
section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
if not section:
    sys.exit('%s: no NETS section' % def_file)
wires = 0
reach = None
for entry in section.group(1).split(';'):
    match = re.match(r'\s*-\s+(\S+)', entry)
    if not match or match.group(1) not in edited:
        continue
    for layer, points in re.findall(r'(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)', entry):
        path = []
        for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', points):
            last = path[-1] if path else None
            px = last.x if x == '*' else int(x) / units
            py = last.y if y == '*' else int(y) / units
            path.append(db.DPoint(px, py))
        if len(path) > 1 and layer in layers:
            wire = db.DPath(path, 2.0)
            top.shapes(layers[layer]).insert(wire)
            reach = wire.bbox() if reach is None else reach + wire.bbox()
            wires += 1

used_boxes = [box for kind, box in boxes if kind == 'used']
window = used_boxes[0]
for box in used_boxes[1:]:
    window += box
# The window takes every touched net, so the tapped nets show where they come from.
window = (window + reach).enlarged(20, 20)
for kind, box in boxes:
    if window.overlaps(box):
        top.shapes(layers[kind]).insert(box)

# Each group in use is also marked by a frame, since its cells are small against the window.
for group, box in group_boxes.items():
    frame = box.enlarged(8, 8)
    ring = db.Region(frame.to_itype(layout.dbu)) - db.Region(frame.enlarged(-2.5, -2.5).to_itype(layout.dbu))
    top.shapes(layers['used']).insert(ring)

view = lay.LayoutView()
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
for order, (name, colour) in enumerate(kinds):
    properties = lay.LayerPropertiesNode()
    properties.source = '%d/0@1' % order
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
width = 1280
view.save_image(png_file, width, int(width * window.height() / window.width()))
print('picture %s: %d spares in use in %d groups, %d wire segments of %d nets, window %.0f x %.0f um'
      % (png_file, len(used), len(groups), wires, len(edited), window.width(), window.height()))
