#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

TOLERANCE = 0.001

# output pins of the kit's cells and macros, every other pin is an input
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT'}

PHYSICAL = [
    ('fill', re.compile(r'^sg13g2_(fill|decap)_')),
    ('tap', re.compile(r'tap')),
    ('antenna', re.compile(r'antenna')),
]
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|dl[lh])')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp')
CLOCK_MUX = re.compile(r'^u_\w+_clk_mux\d*\.')

CLASSES = ['clock', 'sequential', 'combinational', 'macro', 'fill', 'tap', 'antenna']
SIGNOFF_FIGURES = {'clock': 'clock_power_mw', 'sequential': 'sequential_power_mw',
                   'combinational': 'combinational_power_mw', 'macro': 'macro_power_mw'}
CLOCKS = ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'cfg_clk', 'test_clk']


class Failure(Exception):
    pass


def units_in_order(groups):
    order = ['u_lane_rx%d' % lane for lane in range(4)]
    order += ['u_lane_deskew', 'u_slice_sum']
    order += ['g_fir[%d].u_fir_group' % group for group in range(groups)]
    order += ['u_fir_sum', 'u_tap_interp']
    order += ['tap memory %d' % group for group in range(groups)]
    order += ['u_turn_corr', 'delay memory', 'u_reg_port', 'u_reg_core', 'u_mon_pipe',
              'reset synchronizers and reset nets', 'clock muxes', 'spare groups']
    for clock in CLOCKS:
        order += ['clock tree %s' % clock, 'clock tree %s behind gates' % clock]
    order += ['scan enable tree', 'scan chain path', 'scan lockup latches',
              'fill', 'tap', 'antenna', 'unassigned']
    return order


# instances.tsv

def read_instances(path):
    if not os.path.isfile(path):
        raise Failure('%s: missing' % path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Failure('%s:1: unexpected header %r' % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError('%d fields' % len(fields))
                values = [float(text) for text in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError('not a finite number')
            except ValueError as error:
                raise Failure('%s:%d: cannot parse (%s): %r' % (path, number, error, line[:120]))
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure('%s:%d: kinds do not add up to the total' % (path, number))
            if fields[0] in rows:
                raise Failure('%s:%d: instance %s twice' % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure('%s: no instances' % path)
    return rows


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;.,#=]")


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Failure('netlist: cannot parse %r' % gap.strip()[:60])
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise Failure('netlist: cannot parse %r' % text[position:].strip()[:60])
    return found


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure('%s: missing' % path)
        with open(path) as handle:
            self.tokens = tokens_of(handle.read())
        self.at = 0
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.parse()

    def next(self):
        token = self.peek()
        self.at += 1
        return token

    def peek(self):
        if self.at >= len(self.tokens):
            raise Failure('netlist: unexpected end')
        return self.tokens[self.at]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise Failure('netlist: expected %r, found %r near token %d' % (wanted, token, self.at))

    def name(self, token):
        return token[1:] if token.startswith('\\') else token

    def net(self):
        token = self.next()
        if token == '{':
            nets = []
            while True:
                nets += self.net()
                token = self.next()
                if token == '}':
                    return nets
                if token != ',':
                    raise Failure('netlist: bad concatenation near token %d' % self.at)
        if "'" in token:
            return [None]
        if not re.match(r'[\\A-Za-z_]', token):
            raise Failure('netlist: bad net %r near token %d' % (token, self.at))
        name = self.name(token)
        if self.peek() == '[':
            self.next()
            index = self.next()
            if self.peek() == ':':
                raise Failure('netlist: part select of %s is not read' % name)
            self.expect(']')
            name = '%s[%s]' % (name, index)
        return [name]

    def declaration(self, kind):
        width = None
        if self.peek() == '[':
            self.next()
            high = int(self.next())
            self.expect(':')
            low = int(self.next())
            self.expect(']')
            width = (high, low)
        while True:
            name = self.name(self.next())
            if kind in ('input', 'output'):
                target = self.inputs if kind == 'input' else self.outputs
                if width is None:
                    target.add(name)
                else:
                    step = 1 if width[1] >= width[0] else -1
                    for bit in range(width[0], width[1] + step, step):
                        target.add('%s[%d]' % (name, bit))
            token = self.next()
            if token == ';':
                return
            if token != ',':
                raise Failure('netlist: bad declaration near token %d' % self.at)

    def parse(self):
        self.expect('module')
        self.next()
        while self.next() != ';':
            pass
        while True:
            token = self.next()
            if token == 'endmodule':
                return
            if token in ('input', 'output', 'wire', 'inout'):
                self.declaration(token)
                continue
            if token == 'assign':
                raise Failure('netlist: assign statements are not read')
            cell = token
            instance = self.name(self.next())
            self.expect('(')
            pins = {}
            while self.peek() != ')':
                self.expect('.')
                pin = self.next()
                self.expect('(')
                pins[pin] = self.net() if self.peek() != ')' else []
                self.expect(')')
                if self.peek() == ',':
                    self.next()
            self.expect(')')
            self.expect(';')
            if instance in self.cells:
                raise Failure('netlist: instance %s twice' % instance)
            self.cells[instance] = cell
            self.pins[instance] = pins


# classes and units

def class_of(instance, cell):
    for name, pattern in PHYSICAL:
        if pattern.search(cell):
            return name
    if not cell.startswith('sg13g2_'):
        return 'macro'
    if SEQUENTIAL.match(cell):
        return 'sequential'
    if CLOCK_GATE.match(cell) or instance.startswith('clkbuf_') or CLOCK_MUX.match(instance):
        return 'clock'
    return 'combinational'


def unit_by_name(instance):
    match = re.match(r'u_tap_interp\.g_memory\[(\d+)\]\.u_tap_mem\.', instance)
    if match:
        return 'tap memory %s' % match.group(1)
    if instance.startswith('u_turn_corr.u_turn_mem.'):
        return 'delay memory'
    match = re.match(r'(g_fir\[\d+\]\.u_fir_group)\.', instance)
    if match:
        return match.group(1)
    match = re.match(r'(u_lane_rx\d|u_lane_deskew|u_slice_sum|u_fir_sum|u_tap_interp|u_turn_corr'
                     r'|u_reg_port|u_reg_core|u_mon_pipe)\.', instance)
    if match:
        return match.group(1)
    if re.match(r'(u_core_reset_sync|u_cfg_reset_sync|u_core_ready_sync|g_lane_reset\[\d+\])\.',
                instance):
        return 'reset synchronizers and reset nets'
    if CLOCK_MUX.match(instance):
        return 'clock muxes'
    if instance.startswith('spare_'):
        return 'spare groups'
    if instance.startswith('scan_enable_buffer_'):
        return 'scan enable tree'
    if instance.startswith('scan_lockup_'):
        return 'scan lockup latches'
    return None


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in netlist.pins.items():
            cell = netlist.cells[instance]
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            # spare gates leave their outputs open, so the netlist lists no output pin for them
            if not outputs and class_of(instance, cell) not in ('fill', 'tap', 'antenna') \
                    and not instance.startswith('spare_'):
                raise Failure('netlist: %s (%s) has no known output pin' % (instance, cell))
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def input_net(self, instance):
        pins = self.netlist.pins[instance]
        cell = self.netlist.cells[instance]
        if CLOCK_GATE.match(cell):
            wanted = 'CLK'
        elif 'mux2' in cell:
            wanted = 'A0'
        else:
            wanted = 'A'
        nets = pins.get(wanted, [])
        return nets[0] if nets else None

    # from a tree buffer back to its clock port, through buffers, gates and the test muxes
    def clock_root(self, instance):
        gated = False
        for _ in range(200):
            net = self.input_net(instance)
            if net is None:
                return None, gated
            if net in self.netlist.inputs and net not in self.driver:
                return net, gated
            if net not in self.driver:
                return None, gated
            instance = self.driver[net][0]
            if CLOCK_GATE.match(self.netlist.cells[instance]):
                gated = True
        return None, gated


def load_vote(design, unit, instance, pin):
    if pin == 'RESET_B':
        return 'reset synchronizers and reset nets'
    if pin == 'SCE':
        return 'scan enable tree'
    if pin == 'SCD':
        return 'scan chain path'
    if pin in ('CLK', 'A_CLK') and SEQUENTIAL.match(design.netlist.cells[instance]):
        return None
    return unit.get(instance)


def assign_units(design, rows):
    netlist = design.netlist
    unit = {}
    for instance, cell in netlist.cells.items():
        kind = class_of(instance, cell)
        if kind in ('fill', 'tap', 'antenna'):
            unit[instance] = kind
            continue
        if instance.startswith('clkbuf_'):
            root, gated = design.clock_root(instance)
            if root is not None:
                unit[instance] = 'clock tree %s%s' % (root, ' behind gates' if gated else '')
            continue
        named = unit_by_name(instance)
        if named is not None:
            unit[instance] = named

    # The logic without a hierarchical name belongs where its loads are, and what drives only
    # ports goes with its drivers.
    outputs = {instance: [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
               for instance, pins in netlist.pins.items()}
    inputs = {instance: [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
              for instance, pins in netlist.pins.items()}
    for direction in ('loads', 'drivers'):
        changed = True
        while changed:
            changed = False
            for instance in sorted(netlist.cells):
                if instance in unit:
                    continue
                votes = collections.Counter()
                if direction == 'loads':
                    for net in outputs[instance]:
                        for load, pin in design.loads.get(net, []):
                            vote = load_vote(design, unit, load, pin)
                            if vote is not None:
                                votes[vote] += 1
                else:
                    for net in inputs[instance]:
                        if net in design.driver and design.driver[net][0] in unit:
                            votes[unit[design.driver[net][0]]] += 1
                if votes:
                    best = max(votes.values())
                    unit[instance] = min(name for name, count in votes.items() if count == best)
                    changed = True

    for instance, (cell, *_) in rows.items():
        if instance not in netlist.cells:
            kind = class_of(instance, cell)
            if kind not in ('fill', 'tap', 'antenna'):
                raise Failure('%s (%s) is in the power table but not in the netlist' % (instance, cell))
            unit[instance] = kind
    return unit


# report

def mw(watts):
    return watts * 1e3


def table(lines, head, rows):
    widths = [max(len(str(row[index])) for row in [head] + rows) for index in range(len(head))]
    lines.append('  '.join(str(text).ljust(widths[0]) if index == 0 else str(text).rjust(widths[index])
                           for index, text in enumerate(head)).rstrip())
    for row in rows:
        lines.append('  '.join(str(text).ljust(widths[0]) if index == 0 else str(text).rjust(widths[index])
                               for index, text in enumerate(row)).rstrip())
    lines.append('')


def check_sum(failures, what, parts, total):
    if abs(parts - total) > TOLERANCE * abs(total):
        failures.append('%s %.4f mW against %.4f mW' % (what, mw(parts), mw(total)))
        return 'MISMATCH, more than %.1f%% apart' % (100 * TOLERANCE)
    return 'match within %.1f%%' % (100 * TOLERANCE)


def breakdown(folder):
    rows = read_instances(os.path.join(folder, 'power', 'instances.tsv'))
    netlist = Netlist(os.path.join(folder, 'layout', 'final.v'))
    report_path = os.path.join(folder, 'report.json')
    if not os.path.isfile(report_path):
        raise Failure('%s: missing' % report_path)
    with open(report_path) as handle:
        figures = json.load(handle).get('figures', {})
    if 'power_mw' not in figures:
        raise Failure('%s: no power_mw figure' % report_path)

    for instance in netlist.cells:
        if instance not in rows:
            raise Failure('%s is in the netlist but not in the power table' % instance)
    design = Design(netlist)
    unit = assign_units(design, rows)

    total = sum(row[4] for row in rows.values())
    kinds = [sum(row[index] for row in rows.values()) for index in (1, 2, 3)]
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    flops = collections.Counter()
    for instance, (cell, _, _, _, power) in rows.items():
        kind = class_of(instance, cell)
        classes[kind][0] += 1
        classes[kind][1] += power
        name = unit.get(instance, 'unassigned')
        units[name][kind] += power
        units[name]['total'] += power
        counts[name] += 1
        if kind == 'sequential':
            flops[name] += 1

    failures = []
    lines = ['power breakdown of %s' % os.path.normpath(folder), '']
    lines.append('total %.3f mW over %d instances, sign-off figure %.3f mW' %
                 (mw(total), len(rows), figures['power_mw']))
    if 'workload_ns' in figures:
        lines.append('workload %.1f ns' % figures['workload_ns'])
    lines.append('')

    table(lines, ['kind', 'mW', 'share'],
          [[name, '%.3f' % mw(value), '%.1f%%' % (100 * value / total)]
           for name, value in zip(['internal', 'switching', 'leakage'], kinds)])

    rows_out = []
    for name in CLASSES:
        count, value = classes.get(name, [0, 0.0])
        signoff = figures.get(SIGNOFF_FIGURES.get(name, ''), None)
        rows_out.append([name, count, '%.3f' % mw(value), '%.1f%%' % (100 * value / total),
                         '-' if signoff is None else '%.3f' % signoff])
    # sign-off sorts its classes by the clock network and not by cell name, so its figures are
    # shown beside these and not compared
    table(lines, ['class', 'cells', 'mW', 'share', 'sign-off mW'], rows_out)
    lines.append('clock: tree buffers (clkbuf_*), clock gates (sg13g2_slgcp) and the clock input muxes')
    lines.append('sequential: flops and latches (sg13g2_sdf*, sg13g2_df*, sg13g2_dll*, sg13g2_dlh*)')
    lines.append('combinational: every other kit cell, with ties, hold and repair buffers')
    lines.append('macro: cells from outside the standard cell library (the SRAMs)')
    lines.append('fill, tap, antenna: by cell name')
    lines.append('')

    # as many filter groups and tap memories as the design holds
    groups = len([name for name in units if re.match(r'g_fir\[\d+\]\.u_fir_group$', name)])
    order = units_in_order(groups)
    extra = sorted(set(units) - set(order))
    rows_out = []
    for name in order + extra:
        if name not in units and name.endswith('behind gates'):
            continue
        part = units.get(name, {})
        value = part.get('total', 0.0)
        rows_out.append([name, counts[name], flops[name],
                         '%.3f' % mw(part.get('clock', 0.0)), '%.3f' % mw(part.get('sequential', 0.0)),
                         '%.3f' % mw(part.get('combinational', 0.0)), '%.3f' % mw(part.get('macro', 0.0)),
                         '%.3f' % mw(value), '%.1f%%' % (100 * value / total)])
    table(lines, ['unit', 'cells', 'flops', 'clock', 'seq', 'comb', 'macro', 'mW', 'share'], rows_out)

    # the filter groups have no clock gate on their datapath, so their sum is kept in view
    group_power = [units.get('g_fir[%d].u_fir_group' % group, {}).get('total', 0.0) for group in range(groups)]
    lines.append('filter groups together, %d of them: %.3f mW, %.1f%%'
                 % (groups, mw(sum(group_power)), 100 * sum(group_power) / total))
    lines.append('')

    largest = sorted(rows.items(), key=lambda item: -item[1][4])[:10]
    table(lines, ['largest instances', 'cell', 'mW'],
          [[instance, cell, '%.3f' % mw(power)] for instance, (cell, _, _, _, power) in largest])

    signoff_total = figures['power_mw'] / 1e3
    unit_sum = sum(part['total'] for part in units.values())
    class_sum = sum(value for _, value in classes.values())
    checks = [
        ('units', check_sum(failures, 'sum of the units', unit_sum, signoff_total)),
        ('classes', check_sum(failures, 'sum of the classes', class_sum, signoff_total)),
        ('kinds', check_sum(failures, 'sum of the kinds', sum(kinds), signoff_total)),
    ]
    for name, verdict in checks:
        lines.append('%s against the sign-off total: %s' % (name, verdict))
    lines.append('')
    lines.append('POWER BREAKDOWN %s' % ('FAIL' if failures else 'PASS'))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description='power of a sign-off run by kind, class and unit')
    parser.add_argument('folder', help='folder of a sign-off run with its power check')
    arguments = parser.parse_args()
    try:
        lines, failures = breakdown(arguments.folder)
    except Failure as error:
        print('POWER BREAKDOWN FAIL: %s' % error)
        return 1
    print('\n'.join(lines))
    for failure in failures:
        print('sum does not match: %s' % failure)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
