#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402
from power_breakdown import Failure, mw  # noqa: E402

SIMULATION_SECONDS = 300
POWER_SECONDS = 480
TOLERANCE = 0.001
# a turn of 20 to 256 slices
TURN_CYCLES = (80, 1024)
UNITS = {'s': 1.0, 'ms': 1e-3, 'us': 1e-6, 'ns': 1e-9, 'ps': 1e-12, 'fs': 1e-15}


def require_file(path):
    if not os.path.isfile(path):
        raise Failure('%s: missing' % path)
    if os.path.getsize(path) == 0:
        raise Failure('%s: empty' % path)
    return path


# workload of the bench

def read_bench(path):
    with open(require_file(path)) as handle:
        design = json.load(handle)
    bench = design.get('bench') or {}
    runs = [entry for entry in bench.get('plusargs', []) if 'workload' in entry]
    if len(runs) != 1:
        raise Failure('%s: expected one workload run in bench.plusargs, found %d' % (path, len(runs)))
    clocks = design.get('clocks') or []
    if not clocks or not clocks[0].get('period_ns'):
        raise Failure('%s: no period for the first clock' % path)
    if not bench.get('top') or not bench.get('files'):
        raise Failure('%s: the bench has no top or no files' % path)
    for name in bench['files']:
        require_file(name)
    for folder in bench.get('data', []):
        if not os.path.isdir(folder):
            raise Failure('%s: missing' % folder)
    return {
        'design': design['top'],
        'top': bench['top'],
        'files': bench['files'],
        'include': bench.get('inc', []),
        'plusargs': runs[0].split() + ['+period_ns=%s' % clocks[0]['period_ns']],
        'clock': clocks[0]['port'],
        'period_ns': float(clocks[0]['period_ns']),
        'clocks': clocks,
    }


def write_names(path, bench, swap_gate):
    with open(path, 'w') as handle:
        handle.write('`define STEADY_DUT %s.dut\n' % bench['top'])
        handle.write('`define STEADY_SWAP_CLOCK %s.dut.\\%s .GCLK\n' % (bench['top'], swap_gate))


def write_simulation_list(path, bench, models, netlist, probe, names, dump, window=None):
    lines = list(models) + [netlist] + bench['files'] + [names, probe]
    lines += ['+incdir+%s' % folder for folder in bench['include']]
    lines += bench['plusargs'] + ['+steady_dump=%s' % dump]
    if window:
        lines += ['+steady_begin_ps=%d' % window[0], '+steady_end_ps=%d' % window[1]]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# commands

def run(what, command, log, seconds):
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise Failure('%s: no result after %d s, log in %s' % (what, seconds, log))
        except OSError as error:
            raise Failure('%s: %s' % (what, error))
    if result.returncode != 0:
        raise Failure('%s: exit %d, log in %s' % (what, result.returncode, log))


def run_side_by_side(jobs, seconds):
    started = []
    for what, command, log, environment in jobs:
        handle = open(log, 'w')
        try:
            process = subprocess.Popen(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=dict(os.environ, **environment))
        except OSError as error:
            handle.close()
            for process, _, _, other in started:
                process.kill()
                other.close()
            raise Failure('%s: %s' % (what, error))
        started.append((process, what, log, handle))
    deadline = time.monotonic() + seconds
    failures = []
    for process, what, log, handle in started:
        try:
            code = process.wait(timeout=max(1.0, deadline - time.monotonic()))
            if code != 0:
                failures.append('%s: exit %d, log in %s' % (what, code, log))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append('%s: no result after %d s, log in %s' % (what, seconds, log))
        handle.close()
    if failures:
        raise Failure('; '.join(failures))


# simulation log

def read_simulation(log, window=None):
    swaps = []
    end = None
    bounds = {}
    verdicts = []
    with open(require_file(log), errors='replace') as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if text.startswith('BENCH '):
                verdicts.append(text)
            if not text.startswith('STEADY'):
                continue
            match = re.fullmatch(r'STEADY swap (\d+) (\d+\.\d+)', text)
            if match:
                swaps.append((int(match.group(1)), float(match.group(2))))
                continue
            match = re.fullmatch(r'STEADY end (\d+) (\d+\.\d+) (\d+\.\d+)', text)
            if match and end is None:
                end = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
                continue
            match = re.fullmatch(r'STEADY window (from|to) (\d+\.\d+)', text)
            if match and window and match.group(1) not in bounds:
                bounds[match.group(1)] = round(float(match.group(2)) * 1000)
                continue
            raise Failure('%s:%d: cannot parse %r' % (log, number, text[:120]))
    if any(verdict.startswith('BENCH FAIL') for verdict in verdicts):
        raise Failure('%s: the workload run failed (%s)' % (log, ', '.join(verdicts)))
    if end is None:
        raise Failure('%s: the probe gave no end line' % log)
    if window is None:
        if 'BENCH PASS' not in verdicts:
            raise Failure('%s: the workload run did not pass (%s)' % (log, ', '.join(verdicts) or 'no verdict'))
        return swaps, end
    # The window run stops at the end of the window, before the bench gives its verdict.
    found = (bounds.get('from'), bounds.get('to'))
    if found != tuple(window):
        raise Failure('%s: the dump ran from %s to %s ps, the window is %d to %d ps' % (log, *found, *window))
    return swaps, end


def dump_bounds(path, step_s):
    with open(path, 'rb') as handle:
        first = None
        for line in handle:
            if line.startswith(b'#'):
                first = int(line[1:])
                break
        handle.seek(max(0, os.path.getsize(path) - 65536))
        last = None
        for line in handle.read().splitlines():
            if line.startswith(b'#'):
                last = line[1:]
    try:
        last = int(last)
    except (TypeError, ValueError):
        raise Failure('%s: no time at its end, the dump is cut short' % path)
    if first is None:
        raise Failure('%s: no time in the dump' % path)
    return first * step_s, last * step_s


# unknown values on the wires of a window dump, and the edges of each clock port

def scan_window(path, clocks):
    names = {}
    ports = {}
    scope = []
    with open(path, 'rb') as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == b'$scope':
                scope.append(words[2].decode())
            elif words[0] == b'$upscope':
                scope.pop()
            elif words[0] == b'$var':
                name = '.'.join(scope[2:] + [words[4].decode()])
                if words[1] == b'wire':
                    names.setdefault(words[3], name)
                if len(scope) == 2 and words[4].decode() in clocks and words[2] == b'1':
                    ports[words[4].decode()] = words[3]
            elif words[0] == b'$enddefinitions':
                break
        missing = sorted(set(clocks) - set(ports))
        if missing:
            raise Failure('%s: no clock port %s in the dump' % (path, ', '.join(missing)))
        pattern = re.compile(rb'^(?:[xzXZ]|b[01xzXZ]*[xzXZ][01xzXZ]* )(\S+)|^[01](%s)$'
                             % b'|'.join(re.escape(ident) for ident in ports.values()), re.M)
        unknown = set()
        changes = collections.Counter()
        rest = b''
        while True:
            chunk = handle.read(1 << 26)
            if not chunk:
                break
            chunk = rest + chunk
            cut = chunk.rfind(b'\n') + 1
            rest = chunk[cut:]
            for bad, clock in pattern.findall(chunk, 0, cut):
                if bad:
                    unknown.add(bad)
                else:
                    changes[clock] += 1
    wires = sorted(names[ident] for ident in unknown if ident in names)
    # the first value of each port is its state at the start of the window, not an edge
    edges = {name: changes[ident] - 1 for name, ident in ports.items()}
    return wires, edges


def dump_step(path):
    with open(require_file(path), errors='replace') as handle:
        header = ''
        for line in handle:
            header += line
            if '$enddefinitions' in line or len(header) > 1000000:
                break
    match = re.search(r'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', header)
    if not match:
        raise Failure('%s: no timescale in the header' % path)
    return int(match.group(1)) * UNITS[match.group(2)]


# OpenROAD's output

def read_power_log(log):
    figures = {'unannotated': []}
    with open(require_file(log), errors='replace') as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text.startswith('steady '):
                continue
            match = re.fullmatch(r'steady pins (\d+) (\d+) (\d+)', text)
            if match:
                figures['pins'] = tuple(int(value) for value in match.groups())
                continue
            match = re.fullmatch(r'steady unannotated (\S+) (\S+)', text)
            if match:
                figures['unannotated'].append(' '.join(match.groups()))
                continue
            match = re.fullmatch(r'steady swap_gate ([-+0-9.eE]+)', text)
            if match:
                figures['swap_gate'] = float(match.group(1))
                continue
            match = re.fullmatch(r'steady table (\d+)', text)
            if match:
                figures['table'] = int(match.group(1))
                continue
            raise Failure('%s:%d: cannot parse %r' % (log, number, text[:120]))
    for name in ('pins', 'swap_gate', 'table'):
        if name not in figures:
            raise Failure('%s: no %s line, the power calculation did not finish' % (log, name))
    return figures


def read_table(path):
    rows = breakdown.read_instances(path)
    return {name.replace('\\', ''): row for name, row in rows.items()}


def same_design(reference, other, what):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing or extra:
        raise Failure('%s: %d instances of sign-off missing, %d not in sign-off (%s)'
                      % (what, len(missing), len(extra), ', '.join((missing + extra)[:3])))
    for name, row in reference.items():
        if other[name][0] != row[0]:
            raise Failure('%s: %s is %s, in sign-off %s' % (what, name, other[name][0], row[0]))


# report

def percent(new, old):
    return '%+.1f%%' % (100.0 * (new - old) / old) if old else '-'


def estimate(arguments):
    started = time.monotonic()
    steps = []
    bench = read_bench(arguments.design)
    design = bench['design']
    layout = {kind: require_file(os.path.join(arguments.layout, '%s.%s' % (design, kind)))
              for kind in ('def', 'v', 'spef')}
    signoff_table = require_file(os.path.join(arguments.run, 'power', 'instances.tsv'))
    signoff_netlist = require_file(os.path.join(arguments.run, 'layout', 'final.v'))
    report_path = require_file(os.path.join(arguments.run, 'report.json'))
    models = [model for model in arguments.models if not model.startswith('+')]
    if not models:
        raise Failure('no simulation models given')
    for model in models:
        require_file(model)
    require_file(arguments.probe)
    with open(report_path) as handle:
        figures = json.load(handle).get('figures', {})
    for name in ('power_mw', 'workload_ns'):
        if name not in figures:
            raise Failure('%s: no %s figure' % (report_path, name))
    signoff = breakdown.read_instances(signoff_table)
    signoff_total = sum(row[4] for row in signoff.values())
    if abs(mw(signoff_total) - figures['power_mw']) > TOLERANCE * figures['power_mw']:
        raise Failure('%s: sums to %.4f mW, report.json gives %.4f mW'
                      % (signoff_table, mw(signoff_total), figures['power_mw']))
    netlist = breakdown.Netlist(signoff_netlist)
    units = breakdown.assign_units(breakdown.Design(netlist), signoff)

    # workload on the routed netlist, whole run
    os.makedirs(arguments.out, exist_ok=True)
    dumps = {key: os.path.join(arguments.out, 'activity_%s.vcd' % key) for key in ('whole', 'window')}
    for stale in list(dumps.values()) + [arguments.list, os.path.join(arguments.out, 'activity.vcd')]:
        if os.path.exists(stale):
            os.remove(stale)
    names = os.path.join(arguments.out, 'power_steady_names.sv')
    write_names(names, bench, arguments.swap_gate)
    write_simulation_list(arguments.list, bench, arguments.models, layout['v'], arguments.probe, names,
                          dumps['whole'])
    shutil.copyfile(arguments.list, os.path.join(arguments.out, 'simulation_whole.f'))
    simulation_log = os.path.join(arguments.out, 'simulation_whole.log')
    step = time.monotonic()
    run('simulation of the whole run', arguments.simulate, simulation_log, SIMULATION_SECONDS)
    steps.append(('simulation of the whole run', time.monotonic() - step))
    swaps, (edges, end_ns, period_ns) = read_simulation(simulation_log)
    if abs(period_ns - bench['period_ns']) > 0.001:
        raise Failure('%s runs at %.3f ns, design.json gives %.3f ns' % (bench['clock'], period_ns, bench['period_ns']))
    if abs(end_ns - figures['workload_ns']) > bench['period_ns']:
        raise Failure('the run ends at %.3f ns, sign-off\'s workload at %.3f ns' % (end_ns, figures['workload_ns']))
    if len(swaps) < 3:
        raise Failure('%d swaps in the run, at least 3 are needed for a whole turn' % len(swaps))
    for before, after in zip(swaps[1:], swaps[2:]):
        if not TURN_CYCLES[0] <= after[0] - before[0] <= TURN_CYCLES[1]:
            raise Failure('the swap at edge %d comes %d cycles after the one before, a turn takes %d to %d'
                          % (after[0], after[0] - before[0], *TURN_CYCLES))
    step_s = dump_step(dumps['whole'])
    if step_s != 1e-12:
        raise Failure('%s: a step of %g s, the window is set in ps' % (dumps['whole'], step_s))
    found = dump_bounds(dumps['whole'], step_s)
    if found[0] != 0.0 or abs(found[1] * 1e9 - end_ns) > 0.001:
        raise Failure('%s: runs from %.3f to %.3f ns, the run from 0 to %.3f ns'
                      % (dumps['whole'], found[0] * 1e9, found[1] * 1e9, end_ns))

    # The window runs from a quarter period before the second swap edge to a quarter period before
    # the last, so that it holds whole cycles and no edge lies on its bounds.
    first, last = swaps[1], swaps[-1]
    turns = len(swaps) - 2
    cycles = last[0] - first[0]
    shift = round(bench['period_ns'] * 1000 / 4)
    begin = round(first[1] * 1000) - shift
    end = round(last[1] * 1000) - shift

    # second run, dumped from the start of the window and stopped at its end
    write_simulation_list(arguments.list, bench, arguments.models, layout['v'], arguments.probe, names,
                          dumps['window'], (begin, end))
    shutil.copyfile(arguments.list, os.path.join(arguments.out, 'simulation_window.f'))
    window_log = os.path.join(arguments.out, 'simulation_window.log')
    step = time.monotonic()
    run('simulation of the window', arguments.simulate, window_log, SIMULATION_SECONDS)
    steps.append(('simulation of the window', time.monotonic() - step))
    window_swaps, _ = read_simulation(window_log, (begin, end))
    expected = [swap for swap in swaps if swap[1] * 1000 < end]
    if window_swaps != expected:
        raise Failure('%s: %d swaps up to the end of the window, the whole run has %d there'
                      % (window_log, len(window_swaps), len(expected)))
    if dump_step(dumps['window']) != step_s:
        raise Failure('%s: another time step than the whole run\'s' % dumps['window'])
    found = dump_bounds(dumps['window'], step_s)
    if (round(found[0] / step_s), round(found[1] / step_s)) != (begin, end):
        raise Failure('%s: runs from %.3f to %.3f ns, the window from %.3f to %.3f ns'
                      % (dumps['window'], found[0] * 1e9, found[1] * 1e9, begin / 1000, end / 1000))
    step = time.monotonic()
    clock_periods = {clock['port']: clock['period_ns'] for clock in bench['clocks']}
    unknown, clock_edges = scan_window(dumps['window'], clock_periods)
    if unknown:
        raise Failure('%s: %d wires hold an unknown value in the window, such as %s'
                      % (dumps['window'], len(unknown), ', '.join(unknown[:3])))
    window_ns = (end - begin) / 1000
    for port, period in sorted(clock_periods.items()):
        if abs(clock_edges[port] - 2 * window_ns / period) > 1.0:
            raise Failure('%s: %s changes %d times in the window, %.1f at its period of %.3f ns'
                          % (dumps['window'], port, clock_edges[port], 2 * window_ns / period, period))
    steps.append(('check of the window dump', time.monotonic() - step))
    windows = [
        ('whole run', 'whole', end_ns * 1e-9, len(swaps)),
        ('steady window', 'window', (end - begin) * step_s, turns),
    ]

    # power of both in OpenROAD
    jobs = []
    for label, key, _, _ in windows:
        environment = {
            'STEADY_DEF': layout['def'], 'STEADY_SPEF': layout['spef'], 'STEADY_DUMP': dumps[key],
            'STEADY_SCOPE': '%s/dut' % bench['top'], 'STEADY_SWAP_GATE': arguments.swap_gate,
            'STEADY_TABLE': os.path.join(arguments.out, 'power_%s.tsv' % key),
            'STEADY_LIBERTY': os.path.join(arguments.out, 'liberty_%s' % key),
        }
        if os.path.exists(environment['STEADY_TABLE']):
            os.remove(environment['STEADY_TABLE'])
        jobs.append(('power calculation of the %s' % label, arguments.power,
                     os.path.join(arguments.out, 'power_%s.log' % key), environment))
    step = time.monotonic()
    run_side_by_side(jobs, POWER_SECONDS)
    steps.append(('power calculation, both side by side', time.monotonic() - step))

    engine = {}
    for (_, key, seconds, pulses), (_, _, log, environment) in zip(windows, jobs):
        found = read_power_log(log)
        vcd, clock, other = found['pins']
        if other:
            raise Failure('%s: %d pins without the dump\'s activity, such as %s'
                          % (log, other, '; '.join(found['unannotated'][:3])))
        transitions = found['swap_gate'] * seconds
        if key == 'window' and abs(transitions - 2 * pulses) > 0.5:
            raise Failure('%s: the swap gate toggles %.1f times in the window, %d turns need %d'
                          % (log, transitions, pulses, 2 * pulses))
        if key == 'whole' and transitions < 2 * pulses - 0.5:
            raise Failure('%s: the swap gate toggles %.1f times in the run, %d swaps need %d'
                          % (log, transitions, pulses, 2 * pulses))
        table = read_table(environment['STEADY_TABLE'])
        if len(table) != found['table']:
            raise Failure('%s: %d rows, OpenROAD wrote %d' % (environment['STEADY_TABLE'], len(table), found['table']))
        same_design(signoff, table, environment['STEADY_TABLE'])
        engine[key] = {'rows': table, 'pins': (vcd, clock), 'transitions': transitions}
    if engine['whole']['pins'] != engine['window']['pins']:
        raise Failure('pins from the dump and from clocks: %d and %d in the whole run, %d and %d in the window'
                      % (*engine['whole']['pins'], *engine['window']['pins']))

    # Each kind of each instance keeps sign-off's power, scaled by its window-to-whole ratio in
    # OpenROAD. Where OpenROAD gives no whole-run power of that kind, sign-off's figure is kept.
    scaled = {}
    kept = [0, 0.0]
    for name, row in signoff.items():
        kinds = []
        for index in (1, 2, 3):
            whole = engine['whole']['rows'][name][index]
            window = engine['window']['rows'][name][index]
            if whole > 0.0:
                kinds.append(row[index] * window / whole)
            else:
                kinds.append(row[index])
                if row[index] != 0.0:
                    kept[0] += 1
                    kept[1] += row[index]
        scaled[name] = (row[0], *kinds, sum(kinds))

    steps.append(('total', time.monotonic() - started))

    lines = ['steady-operation power of %s, estimate' % arguments.layout, '']
    lines.append('sign-off run %s, %.3f mW over the whole workload (%.3f ns)'
                 % (os.path.normpath(arguments.run), figures['power_mw'], figures['workload_ns']))
    lines.append('workload %s on %s' % (' '.join(bench['plusargs']), layout['v']))
    lines.append('swaps from the pulses of %s' % arguments.swap_gate)
    lines.append('')

    # windows
    rows = [['whole run', 1, edges, '%.3f' % 0.0, '%.3f' % end_ns, edges, '%d swaps' % len(swaps)],
            ['steady window', first[0], last[0], '%.3f' % (begin / 1000), '%.3f' % (end / 1000),
             cycles, '%d turns' % turns]]
    breakdown.table(lines, ['window', 'from edge', 'to edge', 'from ns', 'to ns', 'cycles', 'turns'], rows)
    lines.append('A swap edge is a %s edge at which the swap gate pulses. The window holds the whole'
                 % bench['clock'])
    lines.append('turns from the second swap to the last, %.1f cycles a turn on average. Each has a dump'
                 % (cycles / turns))
    lines.append('of its own, the window\'s from a second run that stops at its end. The window holds no')
    lines.append('unknown value, and every clock port toggles there at its own period.')
    lines.append('')

    # OpenROAD
    rows = []
    for label, key, _, _ in windows:
        table_rows = engine[key]['rows'].values()
        kinds = [sum(row[index] for row in table_rows) for index in (1, 2, 3, 4)]
        engine[key]['total'] = kinds[3]
        rows.append([label] + ['%.3f' % mw(value) for value in kinds]
                    + [*engine[key]['pins'], '%.0f' % engine[key]['transitions']])
    breakdown.table(lines, ['OpenROAD', 'internal mW', 'switching mW', 'leakage mW', 'total mW',
                            'pins from dump', 'pins from clocks', 'swap gate toggles'], rows)
    lines.append('OpenROAD, typical corner with the layout\'s parasitics: window against whole run %s,'
                 % percent(engine['window']['total'], engine['whole']['total']))
    lines.append('whole run against sign-off %s. Pins from clocks lie between a clock port and its first cell'
                 % percent(engine['whole']['total'], signoff_total))
    lines.append('other than a buffer, and take that clock\'s defined activity, which the window\'s dump matches.')
    lines.append('')

    # estimate by kind and class
    lines.append('Sign-off\'s internal, switching and leakage power of each instance, each scaled by its')
    lines.append('window-to-whole-run ratio in OpenROAD.')
    lines.append('Every steady figure below is an estimate and not a sign-off figure.')
    lines.append('')
    rows = []
    for index, name in ((1, 'internal'), (2, 'switching'), (3, 'leakage'), (4, 'total')):
        old = sum(row[index] for row in signoff.values())
        new = sum(row[index] for row in scaled.values())
        rows.append([name, '%.3f' % mw(old), '%.3f' % mw(new), percent(new, old)])
    breakdown.table(lines, ['kind', 'sign-off mW', 'steady mW (estimate)', 'change'], rows)

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, row in signoff.items():
        kind = breakdown.class_of(name, row[0])
        classes[kind][0] += 1
        classes[kind][1] += row[4]
        classes[kind][2] += scaled[name][4]
        unit = by_unit[units.get(name, 'unassigned')]
        unit[0] += 1
        unit[1] += kind == 'sequential'
        unit[2] += row[4]
        unit[3] += scaled[name][4]
    rows = [[name, classes[name][0], '%.3f' % mw(classes[name][1]), '%.3f' % mw(classes[name][2]),
             percent(classes[name][2], classes[name][1])] for name in breakdown.CLASSES if name in classes]
    breakdown.table(lines, ['class', 'cells', 'sign-off mW', 'steady mW (estimate)', 'change'], rows)

    order = breakdown.units_in_order()
    rows = []
    for name in order + sorted(set(by_unit) - set(order)):
        if name not in by_unit:
            continue
        cells, flops, old, new = by_unit[name]
        rows.append([name, cells, flops, '%.3f' % mw(old), '%.3f' % mw(new), percent(new, old)])
    breakdown.table(lines, ['unit', 'cells', 'flops', 'sign-off mW', 'steady mW (estimate)', 'change'], rows)

    total = sum(row[4] for row in scaled.values())
    unit_sum = sum(unit[3] for unit in by_unit.values())
    if abs(unit_sum - total) > TOLERANCE * total:
        raise Failure('units sum to %.4f mW, the instances to %.4f mW' % (mw(unit_sum), mw(total)))
    lines.append('kept at sign-off\'s figure for want of whole-run power in OpenROAD: %d kinds of instances, %.1e W'
                 % (kept[0], kept[1]))
    lines.append('')
    lines.append('steady window %.1f mW (estimate), sign-off %.1f mW over the whole workload'
                 % (mw(total), figures['power_mw']))
    lines.append('')
    for name, seconds in steps:
        lines.append('time %s %.0f s' % (name, seconds))
    lines.append('')
    lines.append('POWER STEADY PASS')
    for dump in dumps.values():
        os.remove(dump)
    return lines


def main():
    parser = argparse.ArgumentParser(description='steady-operation power, an estimate scaled from a sign-off run')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--run', required=True, help='sign-off run with its power check')
    parser.add_argument('--layout', required=True, help='folder of the routed DEF, netlist and SPEF')
    parser.add_argument('--swap-gate', required=True, help='clock gate whose pulses mark the swaps')
    parser.add_argument('--probe', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--list', required=True, help='file list that the simulation command reads')
    parser.add_argument('--simulate', required=True, help='simulation command')
    parser.add_argument('--power', required=True, help='power calculation command')
    parser.add_argument('--models', nargs='+', required=True, help='cell and memory models')
    arguments = parser.parse_args()
    try:
        lines = estimate(arguments)
    except Failure as error:
        print('POWER STEADY FAIL: %s' % error)
        return 1
    except Exception as error:
        traceback.print_exc()
        print('POWER STEADY FAIL: %s: %s' % (type(error).__name__, error))
        return 1
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
