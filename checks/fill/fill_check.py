import argparse
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
    "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DEVICE = ["Activ", "GatPoly"]
CHIP_LAYER = 134
FILL, NOFILL = 22, 23
FRAME = (39, 0)


class InputError(Exception):
    pass


def stream_lefs(listing):
    if not os.path.isfile(listing):
        raise InputError(f"file not found: {listing}")
    with open(listing) as stream:
        for line in stream:
            name, _, value = line.strip().partition(" ")
            if name == "lef_files" and value.split():
                return value.split()
    raise InputError(f"no lef_files in {listing}")


def block_obstructions(lef_files):
    blocks = {}
    for path in lef_files:
        if not os.path.isfile(path):
            raise InputError(f"LEF file not found: {path}")
        macro = kind = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, kind, in_obs = words[1], None, False
                elif words[0] == "CLASS" and macro and kind is None:
                    kind = words[1]
                    if kind == "BLOCK":
                        blocks[macro] = set()
                elif words[0] == "OBS" and macro:
                    in_obs = True
                elif words[0] == "END" and in_obs and words[1:2] in ([], [";"]):
                    in_obs = False
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, in_obs = None, False
                elif words[0] == "LAYER" and in_obs and macro in blocks:
                    blocks[macro].add(words[1])
    if not blocks:
        raise InputError("no CLASS BLOCK macro in " + " ".join(lef_files))
    return blocks


def read_top(path):
    if not os.path.isfile(path):
        raise InputError(f"file not found: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def amount(count, noun, plural=None):
    return f"{count} {noun}" if count == 1 else f"{count} {plural or noun + 's'}"


def place(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"


def shapes_on(layout, top, layers):
    count, first = 0, None
    for index in layers:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            key = (box.bottom, box.left)
            if first is None or key < first[0]:
                first = (key, box, layout.get_info(index), iterator.cell().name)
            count += 1
            iterator.next()
    return count, first


def leftover_text(count, first, dbu, what):
    if not count:
        return "PASS", f"no shape on {what}"
    _, box, info, cell = first
    return "FAIL", f"{amount(count, 'shape')} on {what}, first on {info} at {place(box, dbu)} in {cell}"


def fill_region(layout, top, name):
    index = layout.find_layer(LAYERS[name], FILL)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    # each fill shape on its own, so that the count is of shapes and not of merged islands
    region.merged_semantics = False
    return region


def fill_over(layout, top, outlines):
    found, first = 0, None
    for name, region in outlines.items():
        fill = fill_region(layout, top, name)
        if fill.is_empty() or region.is_empty():
            continue
        hits = fill.overlapping(region)
        for polygon in hits.each():
            found += 1
            box = polygon.bbox()
            if first is None or (box.bottom, box.left) < (first[1].bottom, first[1].left):
                first = (name, box)
    return found, first


def check(gds, listing):
    blocks = block_obstructions(stream_lefs(listing))
    layout, top = read_top(gds)
    dbu = layout.dbu
    results = []

    # Outlines are the instances' GDS extents, which is how the fill flow drew its no-fill shapes. A
    # memory's extent reaches 0.225 um below its LEF outline.
    memories, cells = {}, db.Region()
    counts = {"standard": 0, "memory": 0}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        box = inst.bbox()
        cells.insert(box)
        if name in blocks:
            counts["memory"] += 1
            for lef_layer in blocks[name]:
                if lef_layer in FILLED:
                    memories.setdefault(lef_layer, db.Region()).insert(box)
        else:
            counts["standard"] += 1
    cells.merge()
    print(f"input: {gds}, top cell {top.name}, {amount(counts['standard'], 'standard cell')}, "
          f"{amount(counts['memory'], 'memory', 'memories')}")
    for name in sorted(blocks):
        print(f"input: {name} obstructs {' '.join(sorted(blocks[name])) or 'no layer'}")

    # the chip's own layer
    chip = [index for index in layout.layer_indexes() if layout.get_info(index).layer == CHIP_LAYER]
    count, first = shapes_on(layout, top, chip)
    results.append(("topmetal2",) + leftover_text(count, first, dbu, f"{CHIP_LAYER}/*"))

    # memories, on the layers that their abstracts obstruct
    layers = [name for name in FILLED if name in memories]
    found, first = fill_over(layout, top, {name: memories[name].merged() for name in layers})
    if found:
        results.append(("memory-fill", "FAIL", f"{amount(found, 'fill shape')} inside memories on layers "
                        f"that they obstruct, first on {first[0]} at {place(first[1], dbu)}"))
    else:
        results.append(("memory-fill", "PASS", f"no fill inside {amount(counts['memory'], 'memory', 'memories')} "
                        f"on {' '.join(layers) or 'any layer'}"))

    # leftovers of the scratch copy
    frame = [index for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) == FRAME]
    count, first = shapes_on(layout, top, frame)
    results.append(("frame",) + leftover_text(count, first, dbu, f"{FRAME[0]}/{FRAME[1]}"))

    nofill = [index for index in layout.layer_indexes()
              if layout.get_info(index).datatype == NOFILL and layout.get_info(index).layer in LAYERS.values()]
    count, first = shapes_on(layout, top, nofill)
    results.append(("no-fill",) + leftover_text(count, first, dbu, f"no-fill datatype {NOFILL} of the density layers"))

    # device layers over every cell
    found, first = fill_over(layout, top, {name: cells for name in DEVICE})
    if found:
        results.append(("device-fill", "FAIL", f"{amount(found, 'Activ or GatPoly fill shape')} over cells, "
                        f"first on {first[0]} at {place(first[1], dbu)}"))
    else:
        results.append(("device-fill", "PASS", f"no Activ or GatPoly fill over "
                        f"{amount(counts['standard'], 'standard cell')} and {amount(counts['memory'], 'memory', 'memories')}"))

    # fill on every filled layer
    present, missing = [], []
    for name in FILLED:
        shapes = fill_region(layout, top, name).count()
        present.append(f"{name} {shapes}")
        if not shapes:
            missing.append(f"{LAYERS[name]}/{FILL}")
    status = "FAIL" if missing else "PASS"
    text = f"fill shapes {', '.join(present)}"
    if missing:
        text = f"{amount(len(missing), 'layer')} without fill, first {missing[0]}: {text}"
    results.append(("fill-present", status, text))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("stream")
    args = parser.parse_args()

    try:
        results = check(args.gds, args.stream)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        print("FILL CHECK FAIL: input")
        return 1

    for item, status, text in results:
        print(f"{status} {item}: {text}")
    failed = [item for item, status, _ in results if status != "PASS"]
    if failed:
        print("FILL CHECK FAIL: " + " ".join(failed))
        return 1
    print("FILL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
