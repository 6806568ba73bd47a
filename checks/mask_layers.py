import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}


class CheckError(Exception):
    pass


def kit_layer_names():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise CheckError(f"layer properties of the kit not found: {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").strip()
        name = (entry.findtext("name") or "").strip()
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no layer names read from {path}")
    return path, names


def layer_class(name):
    return "metal/via" if name.split(".")[0] in METAL_LAYERS else "base"


def md5sum(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"file not found: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    if top.bbox().empty():
        raise CheckError(f"cell {top_name} in {path} is empty")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    return layout, top, others


def shape_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layers


def text_boxes(layout, cell, index):
    # one dbu box a label, carrying its string, so that labels compare by place and string
    if index is None:
        return 0, db.Region()
    texts = db.Texts(cell.begin_shapes_rec(index))
    return texts.size(), texts.polygons(1, 1)


def compare_texts(layout_a, cell_a, layout_b, cell_b, index_a, index_b):
    count_a, boxes_a = text_boxes(layout_a, cell_a, index_a)
    count_b, boxes_b = text_boxes(layout_b, cell_b, index_b)
    if count_a == 0 and count_b == 0:
        return 0, 0, 0
    same = db.PropertyConstraint.SamePropertiesConstraint
    return count_a, count_b, boxes_a.not_(boxes_b, same).count() + boxes_b.not_(boxes_a, same).count()


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * inst.cell_inst.size()
    return counts


def flat_text_count(layout, counts, index):
    if index is None:
        return 0
    total = 0
    for cell_index, placed in counts.items():
        shapes = layout.cell(cell_index).shapes(index)
        total += placed * sum(1 for _ in shapes.each(db.Shapes.STexts))
    return total


def hierarchy_residual(base, new, top_name, instance_limit):
    # Every top cell shape or instance that LayoutDiff finds on one side only, and every top
    # instance of a cell that differs below the top, is copied into a residual cell of its layout.
    (layout_a, top_a, _), (layout_b, top_b, _) = base, new
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        return None, "database units differ"

    residual_a = layout_a.create_cell(top_name + "_residual")
    residual_b = layout_b.create_cell(top_name + "_residual")
    state = {"cell": None, "layer_a": None, "layer_b": None}
    differing = set()
    counts = {"top shapes": 0, "instances": 0}
    unexpected = []

    def begin_cell(cell_a, cell_b, _):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer_a"] = index_a if index_a is not None and index_a >= 0 else None
        state["layer_b"] = index_b if index_b is not None and index_b >= 0 else None

    def shape(side):
        def record(item, properties, _):
            if state["cell"] != top_name:
                differing.add(state["cell"])
                return
            cell, index = ((residual_a, state["layer_a"]) if side == "a"
                           else (residual_b, state["layer_b"]))
            if index is None:
                unexpected.append(f"shape on a layer missing from side {side}")
                return
            cell.shapes(index).insert(item)
            counts["top shapes"] += 1
        return record

    def instance(side):
        def record(array, properties, _):
            if state["cell"] != top_name:
                differing.add(state["cell"])
                return
            (residual_a if side == "a" else residual_b).insert(array)
            counts["instances"] += 1
        return record

    def other(name):
        def record(first, second, _):
            unexpected.append(name)
        return record

    # KLayout turns an exception in an event handler into a warning and goes on, so every
    # handler catches its own and the flat comparison is then run instead. KLayout also passes
    # as many values as the handler names, so the wrappers name theirs.
    def guarded(handler):
        def call(first, second, third=None):
            try:
                handler(first, second, third)
            except Exception as error:
                unexpected.append(f"{type(error).__name__}: {error}")
        return call

    diff = db.LayoutDiff()
    handlers = {"begin_cell": begin_cell, "begin_layer": begin_layer,
                "instance_in_a_only": instance("a"), "instance_in_b_only": instance("b")}
    for kind in ("polygon", "box", "path", "text"):
        handlers[f"{kind}_in_a_only"] = shape("a")
        handlers[f"{kind}_in_b_only"] = shape("b")
    for name in ("edge_in_a_only", "edge_in_b_only", "edge_pair_in_a_only", "edge_pair_in_b_only",
                 "cell_name_differs", "dbu_differs"):
        handlers[name] = other(name)
    for name, handler in handlers.items():
        getattr(diff, f"on_{name}").add(guarded(handler))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(top_a, top_b, flags)
    if unexpected:
        return None, "layout comparison reported " + ", ".join(sorted(set(unexpected)))
    if counts["instances"] > instance_limit:
        return None, f"more than {instance_limit} instances differ"

    # a cell that differs below the top differs in every cell above it
    closure = set()
    for layout in (layout_a, layout_b):
        for name in differing:
            cell = layout.cell(name)
            if cell is None:
                continue
            closure.add(name)
            closure.update(layout.cell(index).name for index in cell.caller_cells())
    closure.discard(top_name)

    for top, residual in ((top_a, residual_a), (top_b, residual_b)):
        for inst in top.each_inst():
            if inst.cell.name in closure:
                residual.insert(inst.cell_inst)
                counts["instances"] += 1
                if counts["instances"] > instance_limit:
                    return None, f"more than {instance_limit} instances differ"

    summary = (f"hierarchical comparison: {len(differing)} cells differ below the top, "
               f"{len(closure)} with their parents, {counts['top shapes']} top cell shapes and "
               f"{counts['instances']} instances differ or sit on a differing cell")
    return (residual_a, residual_b), summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--top", default="blff")
    parser.add_argument("--report", required=True)
    parser.add_argument("--markers", help="GDS with the XOR of every differing layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--full", action="store_true", help="XOR every layer flat over the whole die")
    parser.add_argument("--instance-limit", type=int, default=20000)
    args = parser.parse_args()

    lines = []
    status = "MASK LAYERS FAIL: error"
    start = time.time()
    try:
        status = compare(args, lines)
    except (CheckError, RuntimeError, OSError, ValueError, ElementTree.ParseError) as error:
        lines.append(f"error: {error}")
        status = "MASK LAYERS FAIL: error"
    lines.append(f"run time {time.time() - start:.1f} s with {args.threads} threads")
    lines.append(status)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"MASK LAYERS FAIL: cannot write {args.report}: {error}")
        return 1
    return 0 if status == "MASK LAYERS PASS" else 1


def compare(args, lines):
    lyp_path, names = kit_layer_names()

    # read both layouts
    base = read_layout(args.base_gds, args.top)
    new = read_layout(args.new_gds, args.top)
    lines.append(f"mask layer comparison of cell {args.top}, flat, layer by layer")
    lines.append(f"layer names from {lyp_path}")
    lines.append("")
    lines.append("| side | GDS | MD5 | cells | dbu um | extent um |")
    lines.append("|---|---|---|---|---|---|")
    for side, path, (layout, top, _) in (("base", args.base_gds, base), ("new", args.new_gds, new)):
        lines.append(f"| {side} | {path} | {md5sum(path)} | {layout.cells()} | {layout.dbu:g} | {top.dbbox()} |")
    lines.append("")
    for side, (_, _, others) in (("base", base), ("new", new)):
        if others:
            lines.append(f"note: {side} GDS has other top cells, not compared: {' '.join(others)}")

    base_layers = shape_layers(base[0], base[1])
    new_layers = shape_layers(new[0], new[1])
    keys = sorted(set(base_layers) | set(new_layers))
    if not keys:
        raise CheckError("no shapes on any layer")
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]

    # Without a residual, every layer is XORed flat over the whole die. With one, only the places
    # where the residual cells differ are XORed, on the flat layouts, since the flat XOR can differ
    # from zero nowhere else.
    residual = None
    if args.full:
        lines.append("flat comparison of every layer over the whole die")
    else:
        residual, summary = hierarchy_residual(base, new, args.top, args.instance_limit)
        lines.append(summary if residual else f"flat comparison of every layer over the whole die, because {summary}")
    lines.append("")

    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = min(base[0].dbu, new[0].dbu)
    # The processor holds no reference to its inputs, so they are kept here until it has run.
    kept = []
    results = {}
    checked = {}
    script = []
    for number, key in enumerate(keys):
        results[key] = db.Region()
        area = None
        if residual:
            sides = []
            for layers, cell in ((base_layers, residual[0]), (new_layers, residual[1])):
                index = layers.get(key)
                sides.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
            area = (sides[0] ^ sides[1]).merged()
            checked[key] = area.area()
            if area.is_empty():
                continue
            kept.append(area)
            processor.input(f"c{number}", area)
        for side, layers, (layout, top, _) in (("a", base_layers, base), ("b", new_layers, new)):
            if key in layers:
                if area is None:
                    processor.input(f"{side}{number}", layout, top.cell_index(), layers[key])
                else:
                    kept.append(db.RecursiveShapeIterator(layout, top, layers[key], area))
                    processor.input(f"{side}{number}", kept[-1])
            else:
                kept.append(db.Region())
                processor.input(f"{side}{number}", kept[-1])
        processor.output(f"x{number}", results[key])
        clip = "" if area is None else f" & c{number}"
        script.append(f"_output(x{number}, (a{number} ^ b{number}){clip})")
    xor_start = time.time()
    if script:
        processor.queue("; ".join(script))
        processor.execute("mask layer XOR")
    xor_time = time.time() - xor_start

    # labels, which the XOR of polygons does not see
    text_start = time.time()
    text_changes = {}
    if residual:
        base_placements = placements(base[0], base[1])
        new_placements = placements(new[0], new[1])
    for key in keys:
        if residual:
            changed = compare_texts(base[0], residual[0], new[0], residual[1],
                                    base_layers.get(key), new_layers.get(key))[2]
            text_changes[key] = (flat_text_count(base[0], base_placements, base_layers.get(key)),
                                 flat_text_count(new[0], new_placements, new_layers.get(key)), changed)
        else:
            text_changes[key] = compare_texts(base[0], base[1], new[0], new[1],
                                              base_layers.get(key), new_layers.get(key))
    text_time = time.time() - text_start

    # table
    lines.append("| layer | GDS | class | area XORed um2 | XOR polygons | XOR area um2 | labels base | labels new | labels changed |")
    lines.append("|---|---|---|---|---|---|---|---|---|")
    differing = {"metal/via": [], "base": []}
    markers = db.Layout()
    markers.dbu = processor.dbu
    marker_top = markers.create_cell(args.top + "_xor")
    area_scale = processor.dbu * processor.dbu
    for key in keys:
        name = names.get(key, "unnamed")
        kind = layer_class(name) if key in names else "unclassed"
        merged = results[key].merged()
        count = merged.count()
        area = merged.area() * area_scale
        base_texts, new_texts, changed_texts = text_changes[key]
        xored = "die" if residual is None else f"{checked.get(key, 0) * area_scale:.3f}"
        lines.append(f"| {name} | {key[0]}/{key[1]} | {kind} | {xored} | {count} | {area:.3f} | "
                     f"{base_texts} | {new_texts} | {changed_texts} |")
        if count or changed_texts:
            differing.setdefault(kind, []).append(f"{name} ({key[0]}/{key[1]})")
            marker_top.shapes(markers.layer(key[0], key[1])).insert(merged)
    lines.append("")
    lines.append(f"XOR {xor_time:.1f} s in tiles of {args.tile:g} um, label comparison {text_time:.1f} s")
    lines.append(f"layers compared: {len(keys)}")
    for kind in ("metal/via", "base", "unclassed"):
        listed = differing.get(kind, [])
        lines.append(f"{kind} layers differing: {len(listed)}" + (f" ({', '.join(listed)})" if listed else ""))
    if unnamed:
        lines.append(f"layers missing from the kit's layer names: {' '.join(unnamed)}")

    if args.markers:
        markers.write(args.markers)
        lines.append(f"XOR shapes in {args.markers}")

    failing = differing.get("base", []) + [f"{layer} unclassed" for layer in unnamed]
    if failing:
        return "MASK LAYERS FAIL: " + ", ".join(failing)
    return "MASK LAYERS PASS"


if __name__ == "__main__":
    sys.exit(main())
