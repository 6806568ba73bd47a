#!/usr/bin/env python3
"""Cells, flops and standard-cell area by unit of a flat netlist.

    unit_counts.py NETLIST LIBERTY...

Flat synthesis keeps a unit's name on its registers only, so each other cell counts to the unit
whose registers it feeds. A cell that feeds registers of several units counts to the one that it
reaches first in the order of the netlist, and one that feeds only ports counts as top.
"""
import collections
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def is_register(master):
    return master.startswith('RM_') or 'df' in master or 'dll' in master or 'lgcp' in master


def unit_of(name):
    if '.' not in name:
        return 'top'
    first = name.split('.')[0]
    if first.startswith('g_fir'):
        return 'fir_group'
    if first.startswith('u_lane_rx') or first.startswith('g_lane_reset'):
        return 'lane_rx'
    if first.endswith('_sync') or first.endswith('_clk_mux') or first.endswith('_clk_mux0'):
        return 'clocks_resets'
    return first[2:] if first.startswith('u_') else first


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    areas = liberty_areas(sys.argv[2:])
    text = open(sys.argv[1]).read()
    cells = []
    for found in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', found.group(3)))
        cells.append((found.group(1), found.group(2).lstrip('\\'), pins))
    if not cells:
        raise SystemExit('unit_counts: no cells found in %s' % sys.argv[1])

    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if not (pin in OUTPUTS or (master.startswith('RM_') and pin.startswith('A_DOUT'))):
                loads[net].append(index)

    reached = {}

    def fed_units(index):
        if index in reached:
            return reached[index]
        reached[index] = []
        units = []
        master, name, pins = cells[index]
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            for load in loads.get(net, []):
                load_master, load_name, _ = cells[load]
                for unit in ([unit_of(load_name)] if is_register(load_master) else fed_units(load)):
                    if unit not in units:
                        units.append(unit)
        reached[index] = units
        return units

    sys.setrecursionlimit(200000)
    count = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    missing = set()
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith('RM_'):
            continue
        if is_register(master):
            unit = unit_of(name)
            if 'df' in master or 'dll' in master:
                flops[unit] += 1
        else:
            units = fed_units(index)
            unit = units[0] if units else 'top'
        if master not in areas:
            missing.add(master)
        count[unit] += 1
        area[unit] += areas.get(master, 0.0)
    if missing:
        raise SystemExit('unit_counts: no Liberty area for %s' % ', '.join(sorted(missing)))

    print('%-18s %8s %8s %12s' % ('unit', 'cells', 'flops', 'area_um2'))
    for unit in sorted(count, key=lambda unit: -count[unit]):
        print('%-18s %8d %8d %12.0f' % (unit, count[unit], flops[unit], area[unit]))
    print('%-18s %8d %8d %12.0f' % ('total', sum(count.values()), sum(flops.values()), sum(area.values())))


if __name__ == '__main__':
    main()
