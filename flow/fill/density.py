import argparse
import json
import os
import sys
import time

import klayout.db as db

# density layers as the kit's density deck forms them: drawing and fill joined, slits taken out
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)]),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)]),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)]),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)]),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)]),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)]),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)]),
]
BOUNDARY = (189, 4)
STEP = 50.0

# rule names in the deck's JSON: global low and high, window low, high and size
# GatPoly and the top metals have no window rule, and their windows take the metals' size.
RULES = {
    "Activ": ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
    "GatPoly": ("GFil_g", None, None, None, "MFil_h_w"),
    "Metal1": ("M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
    "Metal2": ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    "Metal3": ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    "Metal4": ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    "Metal5": ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    "TopMetal1": ("TM1_c", "TM1_d", None, None, "MFil_h_w"),
    "TopMetal2": ("TM2_c", "TM2_d", None, None, "MFil_h_w"),
}


class ReadError(Exception):
    pass


def kit_rules():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(root, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    override = os.path.join(root, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

    # the deck lays the process file's values over its defaults
    rules, read = {}, []
    for path in (default, override):
        if path == override and not os.path.isfile(path):
            continue
        read.append(path)
        try:
            with open(path) as stream:
                rules.update(json.load(stream)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise ReadError(f"cannot read the density rules from {path}: {error}")

    limits = {}
    for name, keys in RULES.items():
        try:
            limits[name] = tuple(None if key is None else float(rules[key]) for key in keys)
        except (KeyError, TypeError, ValueError) as error:
            raise ReadError(f"no usable rule {error} in {' or '.join(read)}")
    return read, limits


def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError(f"file not found: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def die_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    box = db.Box()
    if index is not None:
        for shape in top.shapes(index).each():
            box += shape.bbox()
    if box.empty():
        return top.bbox(), "extent"
    return box, f"{BOUNDARY[0]}/{BOUNDARY[1]}"


def layer_region(layout, top, store, pairs):
    region = db.Region()
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        part = db.Region(top.begin_shapes_rec(index), store)
        # Shapes that carry net properties would not merge with their neighbours, so overlaps would
        # count twice.
        part.remove_properties()
        region = part if region.is_empty() else region + part
    return region


def window_sums(raster, size):
    rows, columns = len(raster), len(raster[0]) if raster else 0
    prefix = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    for y in range(rows):
        running = 0.0
        for x in range(columns):
            running += raster[y][x]
            prefix[y + 1][x + 1] = prefix[y][x + 1] + running
    for y in range(rows - size + 1):
        for x in range(columns - size + 1):
            total = prefix[y + size][x + size] - prefix[y][x + size] - prefix[y + size][x] + prefix[y][x]
            yield x, y, total


def window_extremes(region, die, dbu, size_um):
    step = int(round(STEP / dbu))
    size = int(round(size_um / dbu))
    if size % step:
        raise ReadError(f"window of {size_um:g} um is no multiple of the {STEP:g} um step")
    pixels = size // step
    if die.width() < size or die.height() < size:
        return None
    columns, rows = die.width() // step, die.height() // step
    window_area = float(size) * size
    found = []

    # grid from the lower left corner, then the column and row flush with the right and top edges,
    # which the kit's windows also take
    grids = [(db.Point(die.left, die.bottom), columns, rows)]
    right, top = die.right - size, die.top - size
    if (right - die.left) % step:
        grids.append((db.Point(right, die.bottom), pixels, rows))
    if (top - die.bottom) % step:
        grids.append((db.Point(die.left, top), columns, pixels))
    for origin, across, up in grids:
        raster = region.rasterize(origin, db.Vector(step, step), across, up)
        for x, y, total in window_sums(raster, pixels):
            found.append((total / window_area, origin.x + x * step, origin.y + y * step))
    if (right - die.left) % step and (top - die.bottom) % step:
        corner = db.Box(right, top, die.right, die.top)
        found.append((region.area(corner) / window_area, right, top))

    least = min(found, key=lambda item: item[0])
    greatest = max(found, key=lambda item: item[0])
    return len(found), least, greatest


def measure(path, limits, threads):
    start = time.time()
    layout, top = read_layout(path)
    dbu = layout.dbu
    die, source = die_box(layout, top)
    store = db.DeepShapeStore()
    store.threads = threads

    figures = {}
    windows = 0
    for name, joined, slits in LAYERS:
        region = layer_region(layout, top, store, joined)
        cut = layer_region(layout, top, store, slits)
        if region.is_empty() or cut.is_empty():
            region = region.merged()
        else:
            region = region - cut
        overall = region.area(die) / die.area()
        extremes = window_extremes(region, die, dbu, limits[name][4])
        if extremes:
            windows = extremes[0]
        figures[name] = (overall, extremes)
    return {
        "path": path, "top": top.name, "dbu": dbu, "die": die, "source": source,
        "figures": figures, "windows": windows, "seconds": time.time() - start,
    }


def percent(value):
    return f"{100 * value:.2f}"


def limit_text(low, high):
    if low is None and high is None:
        return "no rule"
    if high is None:
        return f">= {percent(low)}"
    if low is None:
        return f"<= {percent(high)}"
    return f"{percent(low)} to {percent(high)}"


def verdict(value, low, high):
    if low is None and high is None:
        return ""
    inside = (low is None or value >= low) and (high is None or value <= high)
    return "within" if inside else "OUTSIDE"


def cell_text(value, low, high, place=None, dbu=None):
    text = f"{percent(value):>6} % {verdict(value, low, high):<7}"
    if place is not None:
        text += f" at ({place[0] * dbu:.2f}, {place[1] * dbu:.2f})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        sources, limits = kit_rules()
        results = [measure(path, limits, args.threads) for path in args.gds]
    except ReadError as error:
        print(f"density: {error}", file=sys.stderr)
        return 1

    print(f"limits from {' over '.join(reversed(sources))}")
    size = limits["Metal1"][4]
    for result in results:
        die = result["die"]
        dbu = result["dbu"]
        print(f"{result['path']}: top cell {result['top']}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um "
              f"at ({die.left * dbu:.2f}, {die.bottom * dbu:.2f}) from {result['source']}, "
              f"{result['windows']} windows of {size:g} x {size:g} um, measured in {result['seconds']:.0f} s")
    print("windows step 50 um from the lower left corner of the die, with those flush with its right and top edges; "
          "each window's place is its lower left corner in um")
    print()

    labels = [os.path.basename(result["path"]) for result in results]
    if len(set(labels)) != len(labels):
        labels = [f"{number + 1}: {label}" for number, label in enumerate(labels)]
    width = 42
    header = f"{'layer':<10} {'figure':<11} {'limit %':<15}" + "".join(f" {label:<{width}}" for label in labels)
    print(header.rstrip())
    print("-" * len(header.rstrip()))
    for name, _, _ in LAYERS:
        low, high, window_low, window_high, _ = limits[name]
        row = f"{name:<10} {'global':<11} {limit_text(low, high):<15}"
        for result in results:
            row += " " + f"{cell_text(result['figures'][name][0], low, high):<{width}}"
        print(row.rstrip())
        for figure, pick in (("window min", 1), ("window max", 2)):
            row = f"{'':<10} {figure:<11} {limit_text(window_low, window_high):<15}"
            for result in results:
                extremes = result["figures"][name][1]
                if extremes is None:
                    text = "no window fits"
                else:
                    value, x, y = extremes[pick]
                    text = cell_text(value, window_low, window_high, (x, y), result["dbu"])
                row += f" {text:<{width}}"
            print(row.rstrip())
    print()
    print(f"run time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
