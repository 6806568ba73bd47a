import sys
from collections import Counter

import klayout.db as db

gds_file, reach = sys.argv[1], float(sys.argv[2])

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
metal1 = layout.layer(8, 0)
outline = layout.layer(189, 4)
window = round(reach / dbu)

# cell boxes along the rows
boxes = []
strips = db.Region()
edges = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sg13g2_") or cell.name.startswith("RM_"):
        box = cell.bbox(outline).transformed(instance.trans) if not cell.bbox(outline).empty() else instance.bbox()
        boxes.append((box, cell.name, instance))
        if cell.name.startswith("sg13g2_decap"):
            for x in (box.left, box.right):
                strips.insert(db.Box(x - window, box.bottom, x + window, box.top))
                edges.append((x, box.bottom, box.top))
print(f"decap edges: {len(edges)}")

region = db.Region(top.begin_shapes_rec(metal1)).merged()
near = (region & strips.merged()).merged()
found = near.space_check(window)

boundaries = {}
for x, bottom, top_y in edges:
    boundaries.setdefault(x, []).append((bottom, top_y))


# A space counts where its two edges lie on either side of a decap edge.
def straddles(pair):
    first = (pair.first.p1.x + pair.first.p2.x) / 2
    second = (pair.second.p1.x + pair.second.p2.x) / 2
    low, high = min(first, second), max(first, second)
    y = (pair.first.p1.y + pair.first.p2.y + pair.second.p1.y + pair.second.p2.y) / 4
    for x in range(int(low) + 1, int(high) + 1):
        for bottom, top_y in boundaries.get(x, ()):
            if bottom <= y <= top_y and x < high:
                return True
    return False


results = [(pair.distance() * dbu, pair) for pair in found.each() if pair.distance() > 0 and straddles(pair)]
results.sort(key=lambda item: item[0])
print(f"Metal1 spaces under {reach} um across a decap edge: {len(results)}")
histogram = Counter(round(distance, 3) for distance, _ in results)
for distance in sorted(histogram)[:10]:
    print(f"  {distance:.3f} um: {histogram[distance]}")
for distance, pair in results[:int(sys.argv[3]) if len(sys.argv) > 3 else 5]:
    box = pair.bbox()
    names = set()
    for point in (pair.first.p1, pair.second.p1):
        for candidate, name, _ in boxes:
            if candidate.contains(point):
                names.add(name)
    print(f"  {distance:.3f} um at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) "
          f"edges {pair.first} / {pair.second} cells {sorted(names)}")

# router Metal1 near the cell edges
# Shapes outside the cells and their rails are the router's (via pads and patches). The rails are
# taken out by their height, since the power grid draws them across whole rows.
router = db.Region()
for instance in top.each_inst():
    if not (instance.cell.name.startswith("sg13g2_") or instance.cell.name.startswith("RM_")):
        router.insert(db.Region(instance.cell.begin_shapes_rec(metal1)).transformed(instance.trans))
router.insert(db.Region(top.shapes(metal1)))
router = router.merged()
rail_height = round(0.44 / dbu)
rails = router.with_bbox_height(rail_height, False)
router = router - rails
band = round(0.05 / dbu)
cells = db.Region()
edge_bands = db.Region()
for box, name, instance in boxes:
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_decap", "sg13g2_fill")):
        cells.insert(box)
        edge_bands.insert(db.Box(box.left, box.bottom, box.left + band, box.top))
        edge_bands.insert(db.Box(box.right - band, box.bottom, box.right, box.top))
outside = router - cells - db.Region([box for box, name, _ in boxes if name.startswith("RM_")])
print(f"router Metal1 shapes: {router.count()}, outside every cell: {outside.count()}, "
      f"within {band * dbu:.2f} um of a cell edge: {router.interacting(edge_bands.merged()).count()}")
