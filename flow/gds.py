import pya

# The finish stage lists the technology file, the layer map, the LEF files and the cell layouts,
# each with its full path. A technology file would look for the LEF files beside the DEF, and a DEF
# streamed from elsewhere then loses its vias with a warning only.
listing_file = globals()["inputs"]
inputs = {}
with open(listing_file) as listing:
    for line in listing:
        name, _, value = line.strip().partition(" ")
        inputs[name] = value.split()
for name in ("tech_file", "layer_map", "lef_files", "cell_gds"):
    if not inputs.get(name):
        raise RuntimeError(f"gds: {name} is missing from the stream inputs")
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]

technology = pya.Technology()
technology.load(inputs["tech_file"][0])
options = technology.load_layout_options
options.lefdef_config.map_file = inputs["layer_map"][0]
options.lefdef_config.lef_files = inputs["lef_files"]
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    raise RuntimeError(f"gds: expected one top cell in the DEF, found {len(top_cells)}")
top = top_cells[0]

# masters
# Each master that the DEF places is emptied of its LEF shapes and filled from the cell layouts,
# which are read into the same layout and so merge by name.
via_prefix = options.lefdef_config.via_cellname_prefix
masters = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith(via_prefix):
        masters[cell.name] = cell
for cell in masters.values():
    cell.clear()

found = set()
for path in inputs["cell_gds"]:
    library = pya.Layout()
    library.read(path)
    found.update(cell.name for cell in library.each_cell())
    layout.read(path)

missing = sorted(set(masters) - found)
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# The cell libraries bring every cell that they hold. Those that the design does not place are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: {top.name} with {len(masters)} masters written to {gds_file}")
