import re
import sys
import klayout.db as db

lef_file, gds_file = sys.argv[1], sys.argv[2]
space = 0.18
decaps = ["sg13g2_decap_4", "sg13g2_decap_8"]

widths = {}
with open(lef_file) as lef:
    name = None
    for line in lef:
        match = re.match(r"MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and name:
            widths[name] = float(match.group(1))

library = db.Layout()
library.read(gds_file)
metal1 = library.layer(8, 0)
dbu = library.dbu


def shapes(name, x, mirror):
    cell = library.cell(name)
    width = round(widths[name] / dbu)
    if mirror:
        transform = db.Trans(db.Trans.M90, round(x / dbu) + width, 0)
    else:
        transform = db.Trans(db.Trans.R0, round(x / dbu), 0)
    return db.Region(cell.begin_shapes_rec(metal1)).transformed(transform)


def markers(left, right, left_mirror, right_mirror):
    alone = shapes(left, 0, left_mirror).space_check(round(space / dbu)).count() + \
        shapes(right, 0, right_mirror).space_check(round(space / dbu)).count()
    pair = shapes(left, 0, left_mirror) + shapes(right, widths[left], right_mirror)
    found = pair.merged().space_check(round(space / dbu))
    return found, alone


print(f"{'left':24} {'right':24} {'flip':9} markers  closest_um")
pairs = 0
conflicts = 0
for name in sorted(widths):
    if library.cell(name) is None:
        continue
    for decap in decaps:
        for left, right in ((decap, name), (name, decap)):
            for left_mirror in (False, True):
                for right_mirror in (False, True):
                    found, alone = markers(left, right, left_mirror, right_mirror)
                    pairs += 1
                    if found.count() > alone:
                        conflicts += 1
                        closest = min(edge_pair.distance() for edge_pair in found.each()) * dbu
                        flip = f"{'MY' if left_mirror else 'R0'}/{'MY' if right_mirror else 'R0'}"
                        print(f"{left:24} {right:24} {flip:9} {found.count() - alone:7d}  {closest:.3f}")
print(f"{len(widths)} cells, {pairs} abutted pairs with a decap, {conflicts} with Metal1 under {space} um")
