#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..'))
# folder of design.json and of the files that the changes name
SOURCES = os.path.normpath(os.path.join(ROOT, os.environ.get('MUTANT_PROOF_SOURCES', '.')))

# Outputs that their only reader takes under a condition are compared under it:
# the shadow taps load only on shadow_write, and the register file takes the
# delay memory's read data only with delay_ack.
UNITS = {
    'tap_interp': {'masks': {'shadow_data': 'shadow_write'}},
    'turn_corr': {'masks': {'delay_rdata': 'delay_ack'}},
    'lane_deskew': {},
    'slice_sum': {},
    'sync_bits': {'parameters': {'WIDTH': 4}},
    'fir_group': {},
}
CLOCK = 'clk'
RESET = 'rst_n'


# A change file names its unit and either flops whose reset is removed or edits, each
# found by the text of its line (at) and made by replacing from with to.
def read_change(path):
    change = {'name': os.path.splitext(os.path.basename(path))[0], 'reset_mask': False,
              'drives': {}, 'edits': [], 'flops': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            key, _, value = line.partition(' ')
            if key == 'unit':
                change['unit'] = value.strip()
            elif key == 'flop':
                change['flops'].append(value.strip())
            elif key == 'edit':
                change['edits'].append({'file': value.strip()})
            elif key in ('at', 'from', 'to'):
                if not change['edits'] or key in change['edits'][-1]:
                    raise ValueError('%s:%d: %s outside an edit' % (path, number, key))
                change['edits'][-1][key] = value
            elif key == 'reset_mask':
                change['reset_mask'] = value.strip() == 'yes'
            elif key == 'drive':
                name, _, expression = value.partition(' ')
                change['drives'][name] = expression.strip()
            else:
                raise ValueError('%s:%d: unknown key %s' % (path, number, key))
    if change.get('unit') not in UNITS:
        raise ValueError('%s: unit must be one of %s' % (path, ', '.join(UNITS)))
    if not change['edits'] and not change['flops']:
        raise ValueError('%s: no edit and no flop' % path)
    for edit in change['edits']:
        missing = [key for key in ('at', 'from', 'to') if key not in edit]
        if missing:
            raise ValueError('%s: edit of %s lacks %s' % (path, edit['file'], ', '.join(missing)))
    return change


def design_files():
    with open(os.path.join(SOURCES, 'design.json')) as handle:
        return [os.path.join(SOURCES, name) for name in json.load(handle)['files']]


def squeeze(text):
    return ' '.join(text.split())


# An edit names its line by the line's text, whitespace aside, so that it
# still finds the line after the lines around it change.
def apply_edit(edit, lines):
    wanted = squeeze(edit['at'])
    found = [index for index, line in enumerate(lines) if wanted in squeeze(line)]
    if len(found) != 1:
        raise RuntimeError('%d lines of %s hold "%s"' % (len(found), edit['file'], edit['at']))
    line = lines[found[0]]
    if line.count(edit['from']) != 1:
        raise RuntimeError('%s:%d does not hold "%s" once'
                           % (edit['file'], found[0] + 1, edit['from']))
    lines[found[0]] = line.replace(edit['from'], edit['to'])
    return found[0] + 1


def prepare(args):
    change = read_change(args.change)
    unit = UNITS[change['unit']]
    work = args.work
    os.makedirs(os.path.join(work, 'source'), exist_ok=True)
    golden = design_files()
    changed = list(golden)
    notes = []
    for edit in change['edits']:
        source = os.path.join(SOURCES, edit['file'])
        copy = os.path.join(work, 'source', os.path.basename(source))
        if source not in changed and copy not in changed:
            raise RuntimeError('%s is not a design file' % edit['file'])
        with open(copy if copy in changed else source) as handle:
            lines = handle.readlines()
        number = apply_edit(edit, lines)
        notes.append('%s:%d' % (edit['file'], number))
        with open(copy, 'w') as handle:
            handle.writelines(lines)
        changed = [copy if name == source else name for name in changed]
    wrapper = os.path.join(work, 'proof_top.sv')
    for name, files in (('golden', golden), ('changed', changed)):
        with open(os.path.join(work, name + '.files'), 'w') as handle:
            handle.write('\n'.join(files + [wrapper]) + '\n')
    parameters = ' '.join('%s=%s' % item for item in unit.get('parameters', {}).items())
    with open(os.path.join(work, 'proof.env'), 'w') as handle:
        handle.write('UNIT=%s\nPARAMETERS="%s"\nFLOPS="%s"\nCLOCK=%s\nRESET=%s\n'
                     % (change['unit'], parameters, ' '.join(change['flops']), CLOCK, RESET))
    for note in notes:
        print('edited %s' % note)


def wrap(args):
    change = read_change(args.change)
    unit = UNITS[change['unit']]
    with open(os.path.join(args.work, 'ports.json')) as handle:
        module = json.load(handle)['modules'][change['unit']]
    ports = [(name, port['direction'], len(port['bits']))
             for name, port in module['ports'].items()]
    masks = unit.get('masks', {})
    parameters = unit.get('parameters', {})

    def declaration(width):
        return 'logic' if width == 1 else 'logic [%d:0]' % (width - 1)

    lines = ['module proof_top (']
    lines.append(',\n'.join('  %s %s %s' % (direction, declaration(width), name)
                            for name, direction, width in ports))
    lines.append(');')
    lines.append('')
    for name, direction, width in ports:
        if direction == 'output':
            lines.append('  %s unit_%s;' % (declaration(width), name))
    lines.append('')
    # The unit's reset is asserted at once and released at a clock edge, as behind its
    # synchronizer, so that the unit sees it at one edge at least.
    lines.append('  logic reset_q;')
    lines.append('')
    lines.append('  always_ff @(posedge %s or negedge %s)' % (CLOCK, RESET))
    lines.append("    if (!%s) reset_q <= 1'b0;" % RESET)
    lines.append("    else reset_q <= 1'b1;")
    lines.append('')
    # A rule on an input is kept by driving the unit's input from an expression that
    # passes every allowed value and turns the others into allowed ones. The
    # expression may read a register of the unit as u_unit.NAME.
    inputs = dict(change['drives'])
    unknown = set(inputs) - {name for name, direction, _ in ports if direction == 'input'}
    if unknown:
        raise ValueError('drive names no input of %s: %s' % (change['unit'], ', '.join(unknown)))
    inputs[RESET] = 'reset_q'
    overrides = ', '.join('.%s(%s)' % item for item in parameters.items())
    connections = ',\n'.join('    .%s(%s)' % (name, inputs.get(name, name) if direction == 'input'
                                              else 'unit_' + name)
                             for name, direction, _ in ports)
    lines.append('  %s%s u_unit (\n%s\n  );' % (change['unit'],
                                              ' #(%s)' % overrides if overrides else '',
                                              connections))
    lines.append('')

    # With reset_mask the outputs count only with the reset released, because every
    # flop that reads them is held by the same reset in the other cycles.
    shown = ['reset_q'] if change['reset_mask'] else []
    for name, direction, _ in ports:
        if direction != 'output':
            continue
        conditions = shown + (['unit_' + masks[name]] if name in masks else [])
        if conditions:
            lines.append("  assign %s = (%s) ? unit_%s : '0;" % (name, ' && '.join(conditions), name))
        else:
            lines.append('  assign %s = unit_%s;' % (name, name))
    lines.append('')
    lines.append('endmodule')
    with open(os.path.join(args.work, 'proof_top.sv'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def read_seconds(path):
    try:
        with open(path) as handle:
            return float(handle.read().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def report(args):
    failed = 0
    lines = ['%-7s %-40s %8s %8s  %s' % ('verdict', 'change', 'all', 'proof', 'note')]
    for path in args.changes:
        name = os.path.splitext(os.path.basename(path))[0]
        work = os.path.join(args.work, name)
        try:
            with open(os.path.join(work, 'verdict')) as handle:
                verdict, _, note = handle.readline().strip().partition(' ')
        except OSError:
            verdict, note = 'FAILED', 'no verdict'
        if verdict != 'PROVED':
            verdict = 'FAILED'
        times = ['%6.1f s' % seconds if seconds is not None else '       -'
                 for seconds in (read_seconds(os.path.join(work, 'seconds')),
                                 read_seconds(os.path.join(work, 'check_seconds')))]
        lines.append('%-7s %-40s %s %s  %s' % (verdict, name, times[0], times[1], note))
        failed += verdict != 'PROVED'
    lines.append('MUTANT PROOFS %s: %d of %d proved'
                 % ('FAIL' if failed or not args.changes else 'PASS',
                    len(args.changes) - failed, len(args.changes)))
    print('\n'.join(lines))
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failed or not args.changes else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('prepare', help='apply a change and list the sources of both copies')
    step.add_argument('change')
    step.add_argument('work')
    step = steps.add_parser('wrap', help='write the top that masks the outputs')
    step.add_argument('change')
    step.add_argument('work')
    step = steps.add_parser('report', help='collect the verdicts')
    step.add_argument('changes', nargs='*')
    step.add_argument('--work', required=True)
    step.add_argument('--report')
    args = parser.parse_args()
    try:
        if args.step == 'prepare':
            prepare(args)
        elif args.step == 'wrap':
            wrap(args)
        else:
            return report(args)
    except (RuntimeError, ValueError, OSError, KeyError) as error:
        print('%s: %s' % (args.step, error), file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
