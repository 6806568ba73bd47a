import re

import pya

# klayout -zz -r flow/picture_eco.py -rd def_file=DEF -rd inputs=STREAM_LIST -rd marks=ECO_LIST -rd png=PNG
# Draws the routed layout in grey with a red square on each cell that the ECO added.

def_file = globals()["def_file"]
png_file = globals()["png"]
listing_file = globals()["inputs"]

inputs = {}
with open(listing_file) as listing:
    for line in listing:
        name, _, value = line.strip().partition(" ")
        inputs[name] = value.split()
for name in ("tech_file", "layer_map", "lef_files"):
    if not inputs.get(name):
        raise RuntimeError(f"picture: {name} is missing from the stream inputs")

marked = set()
with open(globals()["marks"]) as listing:
    for line in listing:
        key, _, value = line.strip().partition(" ")
        if key == "new_cells":
            for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", value):
                marked.add((braced or plain).replace("\\", ""))
if not marked:
    raise RuntimeError("picture: the ECO list names no new cells")

# placed components of the DEF
places = {}
scale = None
in_components = False
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in marked:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
missing = marked - set(places)
if missing:
    raise RuntimeError(f"picture: {len(missing)} new cells are not placed in the DEF, first {sorted(missing)[0]}")

technology = pya.Technology()
technology.load(inputs["tech_file"][0])
options = technology.load_layout_options
options.lefdef_config.map_file = inputs["layer_map"][0]
options.lefdef_config.lef_files = inputs["lef_files"]
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# a square of 24 um round each new cell
marker = layout.layer(pya.LayerInfo(1000, 0, "eco"))
half = 12 * scale
for x, y in places.values():
    top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
# the wiring of Metal2 to Metal5 in light shades, the outlines of the memories, nothing else
shades = {"Metal2": 0xB0C4E8, "Metal3": 0xBCDCA8, "Metal4": 0xE8CCA8, "Metal5": 0xDCB4DC, "OUTLINE": 0x404040}
for info in layout.layer_infos():
    name = info.name.split(".")[0]
    if name not in shades or info.datatype not in (0, 4):
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = shades[name]
    node.frame_color = shades[name]
    node.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"1000/0@{index + 1}"
node.fill_color = 0xE00000
node.frame_color = 0xE00000
node.dither_pattern = 0
node.width = 2
view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = top.dbbox()
width = 640
height = int(round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"picture: {len(places)} new cells marked in {png_file}")
