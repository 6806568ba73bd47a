import argparse
import csv
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 4.0
EPSILON = 0.0006
EXAMPLES = 10


class CheckError(Exception):
    pass


# layers in stack order, and the average limit of each in A per um of width or per cut
def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF at {path}")
    order, types, limits = [], {}, {}
    layer = other = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if other is not None:
                if keyword == "END" and words[1:2] in ([other], [other.lower()]):
                    other = None
            elif layer is None:
                if keyword == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    order.append(layer)
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    other = keyword
                elif keyword in ("VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    other = words[1]
            elif keyword == "END" and words[1:2] == [layer]:
                layer = None
            elif keyword == "TYPE":
                types[layer] = words[1]
            elif keyword == "DCCURRENTDENSITY":
                match = re.fullmatch(r"AVERAGE ([0-9.eE+-]+) ;", " ".join(words[1:]))
                if not match:
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY not in the form AVERAGE value ;")
                limits[layer] = float(match.group(1)) * 1e-3
    stack = [name for name in order if types.get(name) in ("ROUTING", "CUT")]
    if not stack:
        raise CheckError(f"no routing layers read from {path}")
    return stack, types, limits


def read_shapes(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no shape table at {path}")
    shapes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                net, kind, layer = words[:3]
                x0, y0, x1, y1 = map(float, words[3:7])
                cuts = int(words[7])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            if len(words) != 8 or x1 < x0 or y1 < y0 or (kind == "via") != (cuts > 0):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            shapes.append((net, kind, layer, x0, y0, x1, y1, cuts))
    return shapes


class Index:
    def __init__(self, shapes):
        self.buckets = defaultdict(list)
        for shape in shapes:
            net, kind, layer, x0, y0, x1, y1, cuts = shape
            for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
                for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                    self.buckets[net, layer, i, j].append(shape)

    def at(self, net, layer, x, y):
        return [shape for shape in self.buckets.get((net, layer, int(x // BUCKET), int(y // BUCKET)), ())
                if inside(shape, x, y)]


def touch(a, b):
    return a[3] <= b[5] + EPSILON and b[3] <= a[5] + EPSILON and a[4] <= b[6] + EPSILON and b[4] <= a[6] + EPSILON


def width_along(shape, moves_x, moves_y):
    across_x, across_y = shape[5] - shape[3], shape[6] - shape[4]
    if not moves_y:
        return across_y
    if not moves_x:
        return across_x
    return min(across_x, across_y)


# The solver's nodes lie on the grid's shapes. A metal segment is held to the widest shape that
# holds both of its nodes, or else to the narrower of two touching shapes that hold one each (a
# finger of a cell's pin and its rail), with the width across the segment, or the narrower side
# for a diagonal one. A via element is one array with all of its cuts. Its nodes sit on centre
# lines or on pin nodes nearby, and either can lie outside the array, so it is held to the array
# of the cut layer between that meets the box of the two nodes and touches the shape under each,
# the nearest by centre if several do.
def match_metal(index, net, layer, x0, y0, x1, y1):
    first = index.at(net, layer, x0, y0)
    second = index.at(net, layer, x1, y1)
    dx, dy = abs(x1 - x0) > EPSILON, abs(y1 - y0) > EPSILON
    both = [shape for shape in first if shape in second]
    if both:
        return max(both, key=lambda shape: width_along(shape, dx, dy))
    best = None
    for a in first:
        for b in second:
            if touch(a, b):
                narrow = min((a, b), key=lambda shape: width_along(shape, dx, dy))
                if best is None or width_along(narrow, dx, dy) > width_along(best, dx, dy):
                    best = narrow
    return best


def inside(shape, x, y):
    return shape[3] - EPSILON <= x <= shape[5] + EPSILON and shape[4] - EPSILON <= y <= shape[6] + EPSILON


def match_via(index, net, cut, nodes):
    (layer0, x0, y0), (layer1, x1, y1) = nodes
    span = (net, "span", cut, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), 0)
    found = {}
    for i in range(int(span[3] // BUCKET), int(span[5] // BUCKET) + 1):
        for j in range(int(span[4] // BUCKET), int(span[6] // BUCKET) + 1):
            for shape in index.buckets.get((net, cut, i, j), ()):
                if shape in found or not touch(shape, span):
                    continue
                if all(inside(shape, x, y) or any(touch(metal, shape) for metal in index.at(net, layer, x, y))
                       for layer, x, y in nodes):
                    centre = ((shape[3] + shape[5]) / 2, (shape[4] + shape[6]) / 2)
                    found[shape] = min(abs(centre[0] - x) + abs(centre[1] - y) for _, x, y in nodes)
    if not found:
        return None
    return min(found, key=found.get)


def check(lef, shape_path, current_paths):
    stack, types, limits = read_limits(lef)
    position = {name: number for number, name in enumerate(stack)}
    shapes = read_shapes(shape_path)
    index = Index(shapes)

    worst, by_kind = {}, {}
    counts = defaultdict(int)
    via_hits = defaultdict(int)
    over, unmatched, no_limit = [], [], set()
    nets = []
    for path in current_paths:
        net = os.path.basename(path).split(".")[0]
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"no current file for {net} at {path}")
        rows = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if [word.strip() for word in next(reader, [])] != HEADER:
                raise CheckError(f"{path}: header is not the solver's current table")
            for row in reader:
                line = reader.line_num
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1, current = (float(row[k]) for k in (1, 2, 4, 5, 6))
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{line}: unparsed line: {','.join(row)}")
                if len(row) != 7 or layer0 not in position or layer1 not in position:
                    raise CheckError(f"{path}:{line}: unparsed line: {','.join(row)}")
                rows += 1
                current = abs(current)

                # element and its limit
                if layer0 == layer1:
                    layer = layer0
                    shape = match_metal(index, net, layer, x0, y0, x1, y1)
                    place = ((x0 + x1) / 2, (y0 + y1) / 2)
                else:
                    low, high = sorted((position[layer0], position[layer1]))
                    layer = stack[low + 1] if high - low == 2 else None
                    if layer is None or types.get(layer) != "CUT":
                        raise CheckError(f"{path}:{line}: via between {layer0} and {layer1} spans no single cut layer")
                    shape = match_via(index, net, layer, ((layer0, x0, y0), (layer1, x1, y1)))
                    place = (x0, y0) if layer0 == stack[low] else (x1, y1)
                if shape is None:
                    unmatched.append(f"{net} {layer} ({x0:.4f}, {y0:.4f}) to ({x1:.4f}, {y1:.4f}), {current:.3e} A")
                    continue
                if layer not in limits:
                    no_limit.add(layer)
                    continue
                if shape[1] == "via":
                    via_hits[shape] += 1
                    size = shape[7]
                    ratio = current / shape[7] / limits[layer]
                else:
                    size = width_along(shape, abs(x1 - x0) > EPSILON, abs(y1 - y0) > EPSILON)
                    ratio = current / (limits[layer] * size) if size > 0 else float("inf")
                counts[layer] += 1
                element = (ratio, net, layer, place, current, size, shape)
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = element
                if (layer, shape[1]) not in by_kind or ratio > by_kind[layer, shape[1]][0]:
                    by_kind[layer, shape[1]] = element
                if ratio > 1:
                    over.append(element)
        if rows == 0:
            raise CheckError(f"no elements in {path}")
        nets.append((net, rows, path))
    checked_nets = {net for net, _, _ in nets}
    vias = [shape for shape in shapes if shape[1] == "via" and shape[0] in checked_nets]
    idle = sum(1 for shape in vias if shape not in via_hits)
    shared = sum(1 for hits in via_hits.values() if hits > 1)
    return stack, limits, nets, worst, by_kind, counts, over, unmatched, no_limit, (len(vias), idle, shared)


def describe(element):
    ratio, net, layer, place, current, size, shape = element
    box = " ".join(f"{value:.4f}" for value in shape[3:7])
    return f"{net} {layer} {shape[1]} {box} at ({place[0]:.4f}, {place[1]:.4f})"


def main():
    parser = argparse.ArgumentParser(description="average current of the supply grid against the LEF's limits")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static IR run")
    args = parser.parse_args()

    try:
        stack, limits, nets, worst, by_kind, counts, over, unmatched, no_limit, via_use = check(
            args.lef, args.shapes, args.currents)
    except CheckError as error:
        print(f"EM FAIL: {error}")
        return 1

    print(f"limits from {args.lef}, DCCURRENTDENSITY AVERAGE")
    for net, rows, path in nets:
        print(f"{net}: {rows} elements in {path}")
    print()
    print(f"{'layer':<10} {'limit':<12} {'checked':>8} {'worst':>8}  {'net':<4} {'place (x, y) um':<22} "
          f"{'current A':>10}  width or cuts")
    for layer in stack:
        if layer not in worst:
            continue
        ratio, net, _, place, current, size, shape = worst[layer]
        via = shape[1] == "via"
        limit = f"{limits[layer] * 1e3:g} mA/{'cut' if via else 'um'}"
        extent = f"{size} cuts" if via else f"{size:.3f} um"
        where = f"({place[0]:.3f}, {place[1]:.3f})"
        print(f"{layer:<10} {limit:<12} {counts[layer]:>8} {ratio:>8.4f}  {net:<4} {where:<22} {current:>10.3e}  {extent}")
    print()
    print("worst by kind of shape")
    for layer in stack:
        for key in sorted(key for key in by_kind if key[0] == layer):
            print(f"  {by_kind[key][0]:.4f} {describe(by_kind[key])}")
    print()

    # A via array that no element reaches, or that two reach, points to a rule or a layout that has changed.
    print(f"via arrays of the grid: {via_use[0]}, with no element {via_use[1]}, with more than one {via_use[2]}")
    total = sum(counts.values())
    problems = []
    if unmatched:
        print(f"{len(unmatched)} elements match no shape of the grid, the first {min(EXAMPLES, len(unmatched))}:")
        for text in unmatched[:EXAMPLES]:
            print(f"  {text}")
        problems.append(f"{len(unmatched)} elements match no shape of the grid")
    if no_limit:
        problems.append(f"no limit in the LEF for {' '.join(sorted(no_limit))}")
    if over:
        over.sort(key=lambda element: -element[0])
        print(f"{len(over)} elements over the limit, the first {min(EXAMPLES, len(over))}:")
        for element in over[:EXAMPLES]:
            print(f"  ratio {element[0]:.4f} {describe(element)}, {element[4]:.3e} A")
        problems.append(f"{len(over)} of {total} elements over the limit, worst ratio {over[0][0]:.4f} "
                        f"on {describe(over[0])}")
    if not total:
        problems.append("no element checked")
    if problems:
        print("EM FAIL: " + ", ".join(problems))
        return 1
    top = max(worst.values(), key=lambda element: element[0])
    print(f"EM PASS: {total} elements of {' and '.join(net for net, _, _ in nets)} within the limits, "
          f"worst ratio {top[0]:.4f} on {describe(top)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
