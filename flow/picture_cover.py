import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture_cover.py DEF PNG LEF...
def_file, png_file, *lef_files = sys.argv[1:]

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

# kinds, drawn in this order and colour
kinds = [
    ('macro', 0x9a9a9a),
    ('cell', 0x4a6f8a),
    ('decap', 0x2e9e4f),
    ('spare', 0xe8312c),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('cover')
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(kinds)}

units = 1000.0
die = None
counts = dict.fromkeys(layers, 0)
with open(def_file) as handle:
    text = handle.read()
match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
if not match:
    sys.exit('%s: no UNITS line' % def_file)
units = float(match.group(1))
match = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
if not match:
    sys.exit('%s: no DIEAREA line' % def_file)
die = [int(value) / units for value in match.groups()]
section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
if not section:
    sys.exit('%s: no COMPONENTS section' % def_file)
for entry in section.group(1).split(';'):
    match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit('no size for %s' % master)
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    if name.startswith('spare_'):
        kind = 'spare'
    elif 'decap' in master:
        kind = 'decap'
    elif master.startswith('sg13g2_fill') or 'antenna' in master:
        continue
    elif master.startswith('RM_'):
        kind = 'macro'
    else:
        kind = 'cell'
    left, bottom = int(x) / units, int(y) / units
    box = db.DBox(left, bottom, left + width, bottom + height)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# The spare groups are small against the die, so each is also marked by a frame around its cells.
frame_layer = layout.layer(len(kinds), 0)
groups = {}
for entry in section.group(1).split(';'):
    match = re.search(r'-\s+(spare_(?:\d+_\d+[ns]?|lane\d|reg))_\S+\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry, re.S)
    if match:
        group, _, x, y = match.groups()
        groups.setdefault(group, []).append((int(x) / units, int(y) / units))
for group, points in groups.items():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    frame = db.DBox(middle_x - 12, middle_y - 12, middle_x + 12, middle_y + 12)
    inner = frame.enlarged(-4, -4)
    top.shapes(frame_layer).insert(db.Region(frame.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))

view = lay.LayoutView()
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
for order, (name, colour) in enumerate(kinds + [('frame', 0xe8312c)]):
    properties = lay.LayerPropertiesNode()
    properties.source = '%d/0@1' % order
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
view.save_image(png_file, 1280, int(1280 * (die[3] - die[1]) / (die[2] - die[0])))
print('picture %s: %s, %d spare groups' % (png_file, ', '.join('%d %s' % (counts[name], name) for name in counts), len(groups)))
