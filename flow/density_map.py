#!/usr/bin/env python3
"""Standard-cell density of a placed or routed DEF by region.

    density_map.py DEF COLUMNS ROWS LEF...

The core is cut into COLUMNS x ROWS regions of equal size. For each region the report gives the
cells' area over the area of the rows that lie in it, once for the logic (every cell but decap,
fill and spare cells) and once with the decap cells, whose layers count in the density of Activ
and GatPoly. A cell counts to the region of its centre, and a region without rows shows a dash.
"""
import re
import sys

DECAP = 'sg13g2_decap_'
FILL = 'sg13g2_fill_'



def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*(?:MACRO|SITE)\s+(\S+)', line)
                if found:
                    name = found.group(1)
                found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    columns, rows = int(sys.argv[2]), int(sys.argv[3])
    sizes = cell_sizes(sys.argv[4:])
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    row_boxes = []
    for found in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M):
        site, x, y, count, step = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4)), int(found.group(5))
        if site not in sizes:
            raise SystemExit('density_map: no LEF size for site %s' % site)
        row_boxes.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sizes[site][1]))
    if not row_boxes:
        raise SystemExit('density_map: no rows in %s' % sys.argv[1])
    x0 = min(box[0] for box in row_boxes)
    y0 = min(box[1] for box in row_boxes)
    x1 = max(box[2] for box in row_boxes)
    y1 = max(box[3] for box in row_boxes)
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows

    row_area = [[0.0] * columns for _ in range(rows)]
    for bx0, by0, bx1, by1 in row_boxes:
        for row in range(rows):
            ry0, ry1 = y0 + row * height, y0 + (row + 1) * height
            dy = max(0.0, min(by1, ry1) - max(by0, ry0))
            if not dy:
                continue
            for column in range(columns):
                cx0, cx1 = x0 + column * width, x0 + (column + 1) * width
                dx = max(0.0, min(bx1, cx1) - max(bx0, cx0))
                row_area[row][column] += dx * dy

    logic = [[0.0] * columns for _ in range(rows)]
    every = [[0.0] * columns for _ in range(rows)]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    unknown = set()
    for found in re.finditer(r'- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', section):
        name, master = found.group(1), found.group(2)
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith('RM_'):
            continue
        w, h = sizes[master]
        x = int(found.group(3)) / dbu + w / 2
        y = int(found.group(4)) / dbu + h / 2
        column = min(columns - 1, max(0, int((x - x0) / width)))
        row = min(rows - 1, max(0, int((y - y0) / height)))
        if master.startswith(FILL):
            continue
        every[row][column] += w * h
        if not master.startswith(DECAP) and not name.startswith('spare_'):
            logic[row][column] += w * h
    if unknown:
        raise SystemExit('density_map: no LEF size for %s' % ', '.join(sorted(unknown)))

    def table(title, area):
        print(title)
        print('%10s' % 'y \\ x' + ''.join('%9.0f' % (x0 + column * width) for column in range(columns)))
        for row in reversed(range(rows)):
            cells = []
            for column in range(columns):
                rows_here = row_area[row][column]
                cells.append('%9s' % ('-' if rows_here < 1 else '%.0f%%' % (100 * area[row][column] / rows_here)))
            print('%10.0f' % (y0 + row * height) + ''.join(cells))
        values = [100 * area[r][c] / row_area[r][c] for r in range(rows) for c in range(columns) if row_area[r][c] >= 0.25 * width * height]
        print('regions with rows over a quarter of their area: %d, least %.0f%%, most %.0f%%, whole core %.1f%%'
              % (len(values), min(values), max(values), 100 * sum(map(sum, area)) / sum(map(sum, row_area))))
        print()

    print('regions of %.1f x %.1f um, lower left corners in um, cells over row area' % (width, height))
    print()
    table('logic (without decap, fill and spare cells)', logic)
    table('logic, spare and decap cells (without fill)', every)


if __name__ == '__main__':
    main()
