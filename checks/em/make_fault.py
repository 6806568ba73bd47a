import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from em_check import CheckError, read_limits

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
# Every element carries this share of the limit of the narrowest element on its branch, so the
# good grid passes and halving one stripe puts exactly one segment at twice the share.
SHARE = 0.6
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def box(x, y, half_x, half_y):
    return (x - half_x, y - half_y, x + half_x, y + half_y)


# a TopMetal1 stripe, two Metal5 stripes and a Metal1 rail with its stack of vias
def grid(offset):
    x = offset + 10
    shapes = [
        ("stripe", "TopMetal1", (x - 1.1, 0, x + 1.1, 100), 0),
        ("stripe", "Metal5", (offset, 18.9, offset + 30, 21.1), 0),
        ("stripe", "Metal5", (offset, 58.9, offset + 30, 61.1), 0),
        ("followpin", "Metal1", (offset, 39.78, offset + 30, 40.22), 0),
        ("drcfill", "Metal5", box(x, 40, 0.965, 0.31), 0),
        ("via", "TopVia1", box(x, 20, 1.1, 1.1), 4),
        ("via", "TopVia1", box(x, 60, 1.1, 1.1), 4),
        ("via", "TopVia1", box(x, 40, 1.1, 0.63), 2),
    ]
    for cut in ("Via1", "Via2", "Via3", "Via4"):
        shapes.append(("via", cut, box(x, 40, 1.1, 0.22), 5))
    return shapes


def currents(offset, limits):
    x = offset + 10
    stripe = SHARE * min(limits["Metal5"] * 2.2, limits["TopVia1"] * 4)
    rail = SHARE * min(limits["Metal1"] * 0.44, limits["Via1"] * 5, limits["TopVia1"] * 2)
    rows = []
    for y, current, layer in ((20, stripe, "Metal5"), (60, stripe, "Metal5"), (40, rail, "Metal1")):
        rows.append((layer, x, y, layer, x + 10, y, current))
        rows.append((layer, x + 10, y, layer, x + 20, y, current / 2))
    for lower, upper in zip(STACK, STACK[1:]):
        rows.append((lower, x, 40, upper, x, 40, rail))
    rows.append(("Metal5", x, 20, "TopMetal1", x, 20, stripe))
    rows.append(("Metal5", x, 60, "TopMetal1", x, 60, stripe))
    rows.append(("TopMetal1", x, 100, "TopMetal1", x, 60, 2 * stripe + rail))
    rows.append(("TopMetal1", x, 60, "TopMetal1", x, 40, stripe + rail))
    rows.append(("TopMetal1", x, 40, "TopMetal1", x, 20, stripe))
    return rows


def write(folder, nets, limits, halved=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "shapes.txt"), "w") as stream:
        for net, offset in nets:
            for kind, layer, (x0, y0, x1, y1), cuts in grid(offset):
                if (net, kind, layer, (x0, y0, x1, y1)) == halved:
                    quarter = (y1 - y0) / 4
                    y0, y1 = y0 + quarter, y1 - quarter
                stream.write(f"{net} {kind} {layer} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} {cuts}\n")
    for net, offset in nets:
        with open(os.path.join(folder, f"{net}.current.csv"), "w") as stream:
            stream.write(HEADER + "\n")
            for layer0, x0, y0, layer1, x1, y1, current in currents(offset, limits):
                stream.write(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{current:.4e}\n")


def main():
    parser = argparse.ArgumentParser(description="a small supply grid for the EM check, and the same with one stripe halved")
    parser.add_argument("--lef", required=True)
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        limits = read_limits(args.lef)[2]
    except CheckError as error:
        print(f"error: {error}")
        return 1
    missing = [layer for layer in ("Metal1", "Via1", "Metal5", "TopVia1") if layer not in limits]
    if missing:
        print(f"error: no limit in {args.lef} for {' '.join(missing)}")
        return 1

    nets = [("VDD", 0), ("VSS", 50)]
    halved = ("VDD", "stripe", "Metal5", (0, 58.9, 30, 61.1))
    write(os.path.join(args.out, "good"), nets, limits)
    write(os.path.join(args.out, "halved"), nets, limits, halved)

    # the stripe as the check names it, once its width is halved
    x0, y0, x1, y1 = halved[3]
    quarter = (y1 - y0) / 4
    name = f"{halved[0]} {halved[2]} {halved[1]} {x0:.4f} {y0 + quarter:.4f} {x1:.4f} {y1 - quarter:.4f}"
    with open(os.path.join(args.out, "halved", "segment.txt"), "w") as stream:
        stream.write(name + "\n")
    print(f"good grid in {args.out}/good, the same with {name} halved in {args.out}/halved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
