import argparse
import re
import sys

import klayout.db as db

# gds layers of the kit's density layers, drawing / fill / no-fill datatypes 0 / 22 / 23
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
    "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DEVICE = ["Activ", "GatPoly"]
FILL, NOFILL = 22, 23
FRAME = (39, 0)
BOUNDARY = (189, 4)


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {path} has {len(tops)} top cells")
    return layout, tops[0]


def die_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    boxes = [] if index is None else [shape.box for shape in top.shapes(index).each() if shape.is_box()]
    if len(boxes) != 1:
        sys.exit(f"fill: expected one die boundary box on {BOUNDARY[0]}/{BOUNDARY[1]}, found {len(boxes)}")
    return boxes[0]


def macro_obstructions(lef_files):
    blocks = {}
    for path in lef_files:
        macro = kind = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind, in_obs = words[1], None, False
                    blocks.setdefault(macro, set())
                elif words[0] == "CLASS" and macro and kind is None:
                    kind = words[1]
                    if kind != "BLOCK":
                        blocks.pop(macro, None)
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif words[0] == "LAYER" and in_obs and macro in blocks:
                    blocks[macro].add(words[1])
    return blocks


def stream_lefs(listing):
    with open(listing) as stream:
        for line in stream:
            name, _, value = line.strip().partition(" ")
            if name == "lef_files":
                return value.split()
    sys.exit(f"fill: no lef_files in {listing}")


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def prepare(args):
    layout, top = read_top(args.gds)
    die = die_box(layout, top)
    inset = int(round(args.inset / layout.dbu))

    for name in LAYERS:
        for datatype in (FILL, NOFILL):
            index = layout.find_layer(LAYERS[name], datatype)
            if index is not None and not top.begin_shapes_rec(index).at_end():
                sys.exit(f"fill: {name} {LAYERS[name]}/{datatype} already holds shapes")

    # temporary seal ring: the kit's steps fill only its inside
    frame = db.Region(die) - db.Region(die.enlarged(-inset, -inset))
    top.shapes(layer(layout, *FRAME)).insert(frame)

    blocks = macro_obstructions(stream_lefs(args.stream))
    cells = db.Region()
    obstructed = {}
    counts = {"standard": 0, "memory": 0}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_"):
            continue
        box = inst.bbox()
        cells.insert(box)
        if name in blocks:
            counts["memory"] += 1
            for lef_layer in blocks[name]:
                if lef_layer in LAYERS:
                    obstructed.setdefault(lef_layer, db.Region()).insert(box)
        else:
            counts["standard"] += 1
    cells.merge()

    # no device-layer fill over any cell, no metal fill in a memory on a layer that it obstructs
    for name in DEVICE:
        top.shapes(layer(layout, LAYERS[name], NOFILL)).insert(cells)
    for name, region in sorted(obstructed.items()):
        top.shapes(layer(layout, LAYERS[name], NOFILL)).insert(region.merged())

    layout.write(args.out)
    print(f"prepare: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, frame inset {args.inset} um, "
          f"{counts['standard']} standard cells, {counts['memory']} memories, no-fill in memories on {' '.join(sorted(obstructed))}")


def merge(args):
    layout, top = read_top(args.gds)
    die = die_box(layout, top)
    inset = int(round(args.inset / layout.dbu))
    inside = db.Region(die.enlarged(-inset, -inset))
    total = 0
    for path in args.filled:
        filled, filled_top = read_top(path)
        if filled_top.name != top.name:
            sys.exit(f"fill: {path} has top cell {filled_top.name}, not {top.name}")
        for name in FILLED:
            index = filled.find_layer(LAYERS[name], FILL)
            if index is None:
                continue
            region = db.Region(filled_top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            outside = region - inside
            if not outside.is_empty():
                sys.exit(f"fill: {path} has {name} fill outside the frame")
            top.shapes(layer(layout, LAYERS[name], FILL)).insert(region)
            total += region.count()
            print(f"merge: {name} {region.count()} fill shapes from {path}")
    layout.write(args.out)
    print(f"merge: {total} fill shapes in {top.name}, written to {args.out}")


# The kit's metal step places its squares on a fixed raster of 2.5 and 5 um, which fits few of them
# between the evenly spread wires of the standard-cell area. This step fills the room that it left
# on Metal2 to Metal5, at the given space from wires and at the kit's fill space (MnFil.b, 0.42 um)
# from the kit's fill. The room is cut into tiles of 4.58 um at a 5 um pitch, so that no piece is
# wider than the kit's 5 um (MnFil.a2), and parts narrower than 1 um (MnFil.a1) are taken out. A
# piece whose parts meet in a step narrower than the fill width, or come closer than the fill space,
# is left out.
def supplement(args):
    layout, top = read_top(args.gds)
    die = die_box(layout, top)
    dbu = layout.dbu
    inset = int(round(args.inset / dbu))
    space = int(round(0.42 / dbu))
    minimum = int(round(1.0 / dbu))
    pitch = int(round(5.0 / dbu))
    wire_spaces = {}
    for item in args.wire_space:
        name, _, value = item.partition("=")
        if name not in LAYERS or not value:
            sys.exit(f"fill: a wire space is LAYER=UM, not {item}")
        wire_spaces[name] = int(round(float(value) / dbu))
    inside = db.Region(die.enlarged(-inset, -inset))

    blocks = macro_obstructions(stream_lefs(args.stream))
    memories = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name in blocks:
            for lef_layer in blocks[name]:
                memories.setdefault(lef_layer, db.Region()).insert(inst.bbox())

    tiles = db.Region()
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            tiles.insert(db.Box(x, y, x + pitch - space, y + pitch - space))

    total = 0
    for name, wire_space in wire_spaces.items():
        drawn = db.Region(top.begin_shapes_rec(layout.layer(LAYERS[name], 0))).remove_properties().merged()
        filled = db.Region(top.begin_shapes_rec(layout.layer(LAYERS[name], FILL))).remove_properties().merged()
        keep_out = drawn.sized(wire_space) + filled.sized(space)
        if name in memories:
            keep_out += memories[name]
        room = inside - keep_out
        pieces = ((room & tiles).sized(-minimum // 2).sized(minimum // 2).merged() & room)
        pieces = pieces.sized(-minimum // 2).sized(minimum // 2).merged()

        # any piece that still breaks the fill width or space beside another is left out
        for _ in range(3):
            together = (pieces + filled).merged()
            markers = together.width_check(minimum).polygons(1) + together.space_check(space).polygons(1)
            if markers.is_empty():
                break
            pieces -= pieces.interacting(markers)
        else:
            sys.exit(f"fill: {name} pieces still break the fill width or space")
        top.shapes(layout.layer(LAYERS[name], FILL)).insert(pieces)
        count = pieces.count()
        area = pieces.area() * dbu * dbu
        total += count
        print(f"supplement: {name} {count} pieces, {area:.0f} um2, "
              f"{100 * area / (die.area() * dbu * dbu):.1f}% of the die")
    layout.write(args.out)
    print(f"supplement: {total} pieces, written to {args.out}")


def boxes(args):
    layout, top = read_top(args.gds)
    count = 0
    with open(args.out, "w") as table:
        for name in FILLED:
            if name in DEVICE:
                continue
            index = layout.find_layer(LAYERS[name], FILL)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                for part in shape.polygon.decompose_trapezoids():
                    box = part.bbox()
                    if not part.is_box():
                        sys.exit(f"fill: a {name} fill shape at {box} is not Manhattan")
                    table.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
    print(f"boxes: {count} metal fill boxes written to {args.out}")


# The probe is a box on Metal3 beside the longest straight Metal3 segment of a signal net, at the
# fill's space from it and clear of every other Metal3 shape, so that the extraction can be shown
# to read fill.
def probe(args):
    layout, top = read_top(args.gds)
    metal3 = db.Region(top.begin_shapes_rec(layout.find_layer(LAYERS["Metal3"], 0))).merged()
    longest = None
    net = None
    in_nets = False
    segment = re.compile(r"(?:ROUTED|NEW) Metal3 \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$")
    with open(args.def_file) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                found = segment.search(line)
                if found and net:
                    x1, y1 = int(found.group(1)), int(found.group(2))
                    x2 = x1 if found.group(3) == "*" else int(found.group(3))
                    y2 = y1 if found.group(4) == "*" else int(found.group(4))
                    if y1 == y2 and (longest is None or abs(x2 - x1) > longest[0]):
                        longest = (abs(x2 - x1), net, min(x1, x2), max(x1, x2), y1)
    if longest is None:
        sys.exit("fill: no horizontal Metal3 segment found for the probe")
    _, net, left, right, y = longest
    half_width, space, length, height = 100, 420, 20000, 1000
    for x in range(left, right - length, 5000):
        box = db.Box(x, y + half_width + space, x + length, y + half_width + space + height)
        if (metal3 & db.Region(box).sized(space - 1)).is_empty():
            name = net.replace("\\", "")
            with open(args.out, "w") as spec:
                spec.write(f"{name} Metal3 {box.left} {box.bottom} {box.right} {box.top}\n")
            print(f"probe: {name}, Metal3 box {box} beside its wire at y = {y * layout.dbu} um")
            return
    sys.exit(f"fill: no clear place for the probe beside {net}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("prepare")
step.add_argument("gds")
step.add_argument("stream")
step.add_argument("out")
step.add_argument("--inset", type=float, required=True)
step = commands.add_parser("merge")
step.add_argument("gds")
step.add_argument("out")
step.add_argument("filled", nargs="+")
step.add_argument("--inset", type=float, required=True)
step = commands.add_parser("supplement")
step.add_argument("gds")
step.add_argument("stream")
step.add_argument("out")
step.add_argument("--inset", type=float, required=True)
step.add_argument("--wire-space", nargs="+", required=True, metavar="LAYER=UM")
step = commands.add_parser("boxes")
step.add_argument("gds")
step.add_argument("out")
step = commands.add_parser("probe")
step.add_argument("def_file")
step.add_argument("gds")
step.add_argument("out")
args = parser.parse_args()
{"prepare": prepare, "merge": merge, "supplement": supplement, "boxes": boxes, "probe": probe}[args.command](args)
