#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..'))

# Outputs that their only reader takes under a condition are compared under it:
# the shadow taps load only on shadow_write, and the register file takes the
# delay memory's read data only with delay_ack.
UNITS = {
    'tap_interp': {'masks': {'shadow_data': 'shadow_write'}, 'memory_width': 48,
                   'memories': ['g_memory[%d].u_tap_mem.u_ram' % g for g in range(6)]},
    'turn_corr': {'masks': {'delay_rdata': 'delay_ack'}, 'memory_width': 32,
                  'memories': ['u_turn_mem.u_ram'],
                  'probes': {'marker_age': ('marker_age_q', 11), 'lead': ('lead_q', 7)}},
    'lane_deskew': {},
    'slice_sum': {},
    'sync_bits': {'parameters': {'WIDTH': 4}},
}


def read_change(path):
    change = {'name': os.path.splitext(os.path.basename(path))[0], 'reset_mask': False,
              'assumptions': [], 'edits': [], 'flops': []}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            key, _, value = line.partition(' ')
            if key == 'unit':
                change['unit'] = value.strip()
            elif key == 'flop':
                change['flops'].append(value.strip())
            elif key == 'edit':
                file_name, number = value.split()
                change['edits'].append({'file': file_name, 'line': int(number)})
            elif key == 'from':
                change['edits'][-1]['from'] = value
            elif key == 'to':
                change['edits'][-1]['to'] = value
            elif key == 'reset_mask':
                change['reset_mask'] = value.strip() == 'yes'
            elif key == 'assume':
                change['assumptions'].append(value.strip())
            else:
                raise ValueError('%s: unknown key %s' % (path, key))
    if change.get('unit') not in UNITS:
        raise ValueError('%s: unit must be one of %s' % (path, ', '.join(UNITS)))
    if not change['edits'] and not change['flops']:
        raise ValueError('%s: no edit and no flop' % path)
    return change


def design_files():
    with open(os.path.join(ROOT, 'design.json')) as handle:
        return [os.path.join(ROOT, name) for name in json.load(handle)['files']]


def yosys(script, log):
    with open(log, 'w') as handle:
        result = subprocess.run(['yosys', '-m', 'slang', '-q', '-l', log + '.full', '-p', script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError('yosys failed, see %s.full' % log)


def elaborate(work, unit, name, files, parameters):
    options = ' '.join('-G %s=%s' % item for item in parameters.items())
    rtlil = os.path.join(work, name + '.il')
    yosys('read_slang %s %s --top %s %s; rename %s %s; write_rtlil %s'
          % (' '.join(files), os.path.join(HERE, 'memories.sv'), unit, options, unit, name,
             rtlil), os.path.join(work, name + '.log'))
    return rtlil


def remove_reset(rtlil, flop):
    """Tie the asynchronous load of the flop that drives the named wire to its
    inactive level, so that the flop takes its data input in every cycle."""
    with open(rtlil) as handle:
        text = handle.read()
    cells = re.findall(r'(  cell \$aldff \S+\n.*?\n  end\n)', text, re.S)
    found = [cell for cell in cells if '    connect \\Q \\%s\n' % flop in cell]
    if len(found) != 1:
        raise RuntimeError('%d flops drive %s' % (len(found), flop))
    cell = found[0]
    polarity = re.search(r'parameter \\ALOAD_POLARITY (\d)', cell).group(1)
    changed, count = re.subn(r'(    connect \\ALOAD )\S+\n',
                             r"\g<1>1'%d\n" % (1 - int(polarity)), cell)
    if count != 1:
        raise RuntimeError('no load pin on the flop of %s' % flop)
    with open(rtlil, 'w') as handle:
        handle.write(text.replace(cell, changed))


def zero_start(rtlil):
    """Give every flop with a reset a start value of zero. The reset is
    asserted in the first cycle, so that value is never seen, and the flops of
    both copies then start alike, which lets the solver pair them."""
    with open(rtlil) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r'\n  wire ((?:\w+ \d+ |\w+ )*)\\(\S+)\n', text):
        width = re.search(r'width (\d+)', match.group(1))
        widths[match.group(2)] = int(width.group(1)) if width else 1
    bits = {}
    for cell in re.findall(r'  cell \$aldff \S+\n.*?\n  end\n', text, re.S):
        load = re.search(r'    connect \\ALOAD (\S+)\n', cell).group(1)
        if load.startswith("1'"):
            continue
        target = re.search(r'    connect \\Q (.*)\n', cell).group(1).strip()
        parts = target.strip('{}').split()
        index = 0
        while index < len(parts):
            name = parts[index][1:]
            select = None
            if index + 1 < len(parts) and parts[index + 1].startswith('['):
                select = parts[index + 1]
                index += 1
            index += 1
            if select is None:
                chosen = range(widths[name])
            else:
                numbers = [int(value) for value in select[1:-1].split(':')]
                chosen = range(min(numbers), max(numbers) + 1)
            bits.setdefault(name, set()).update(chosen)
    for name, chosen in bits.items():
        width = widths[name]
        value = ''.join('0' if bit in chosen else 'x' for bit in reversed(range(width)))
        text = re.sub(r'(\n)(  wire (?:\w+ \d+ |\w+ )*\\%s\n)' % re.escape(name),
                      lambda match: "%s  attribute \\init %d'%s\n%s"
                      % (match.group(1), width, value, match.group(2)), text, count=1)
    with open(rtlil, 'w') as handle:
        handle.write(text)


def edited_files(work, change):
    files = design_files()
    for edit in change['edits']:
        source = os.path.join(ROOT, edit['file'])
        with open(source) as handle:
            lines = handle.readlines()
        line = lines[edit['line'] - 1]
        if line.count(edit['from']) != 1:
            raise RuntimeError('%s:%d does not hold "%s" once'
                               % (edit['file'], edit['line'], edit['from']))
        lines[edit['line'] - 1] = line.replace(edit['from'], edit['to'])
        copy = os.path.join(work, os.path.basename(source))
        with open(copy, 'w') as handle:
            handle.writelines(lines)
        files = [copy if name == source else name for name in files]
    return files


def ports(rtlil, module):
    with open(rtlil) as handle:
        text = handle.read()
    body = text[text.index('module \\%s\n' % module):]
    result = []
    for match in re.finditer(r'  wire (?:width (\d+) )?(input|output) \d+ \\(\S+)\n', body):
        result.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return result


def harness(work, change, unit_ports):
    unit = UNITS[change['unit']]
    masks = unit.get('masks', {})
    lines = ['module harness (']
    lines.append(',\n'.join('  input [%d:0] %s' % (width - 1, name)
                             for name, direction, width in unit_ports if direction == 'input'))
    lines.append(');')
    lines.append('')
    lines.append('  reg started = 1\'b0;')
    lines.append('  always @(posedge clk) started <= 1\'b1;')
    lines.append('  always @* if (!started) assume (!rst_n);')
    # probes show a register of the unit as written, for assumptions on its inputs
    for name, (_, width) in sorted(unit.get('probes', {}).items()):
        lines.append('  (* keep *) wire [%d:0] probe_%s;' % (width - 1, name))
    for assumption in change['assumptions']:
        lines.append('  always @* assume (%s);' % assumption)
    lines.append('')
    for copy in ('original', 'changed'):
        for name, direction, width in unit_ports:
            if direction == 'output':
                lines.append('  wire [%d:0] %s_%s;' % (width - 1, name, copy))
        connections = ', '.join('.%s(%s)' % (name, name if direction == 'input'
                                             else '%s_%s' % (name, copy))
                                for name, direction, _ in unit_ports)
        lines.append('  unit_%s %s (%s);' % (copy, copy, connections))
        lines.append('')
    # With reset_mask, the outputs are compared only with the reset released, since
    # every flop that reads them is held by the same reset in the other cycles.
    checked = 'started && rst_n' if change['reset_mask'] else 'started'
    lines.append('  always @* begin')
    lines.append('    if (%s) begin' % checked)
    for name, direction, _ in unit_ports:
        if direction != 'output':
            continue
        compare = '%s_original == %s_changed' % (name, name)
        if name in masks:
            lines.append('      if (%s_original) assert (%s);' % (masks[name], compare))
        else:
            lines.append('      assert (%s);' % compare)
    lines.append('    end')
    lines.append('  end')
    lines.append('')
    joins = ['connect -set probe_%s \\original.%s ' % (name, wire)
             for name, (wire, _) in sorted(unit.get('probes', {}).items())]
    for number, path in enumerate(unit.get('memories', [])):
        for copy in ('original', 'changed'):
            for wire, width in (('write_digest', None), ('use_word', 1), ('use_address', 8)):
                local = '%s_%s_%d' % (wire, copy, number)
                size = width or 9 + 2 * unit['memory_width']
                lines.append('  (* keep *) wire [%d:0] %s;' % (size - 1, local))
                joins.append('connect -set %s \\%s.%s.%s ' % (local, copy, path, wire))
        for wire in ('word', 'start_word'):
            joins.append('connect -set \\changed.%s.%s \\original.%s.%s ' % (path, wire, path, wire))
        lines.append('  always @* begin')
        lines.append('    assert (write_digest_original_%d == write_digest_changed_%d);'
                     % (number, number))
        lines.append('    if (use_word_original_%d && use_word_changed_%d)' % (number, number))
        lines.append('      assert (use_address_original_%d == use_address_changed_%d);'
                     % (number, number))
        lines.append('  end')
        lines.append('')
    lines.append('endmodule')
    with open(os.path.join(work, 'harness.sv'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return joins


def prove(change_path, work, timeout):
    change = read_change(change_path)
    unit = UNITS[change['unit']]
    parameters = unit.get('parameters', {})
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    original = elaborate(work, change['unit'], 'unit_original', design_files(), parameters)
    changed = elaborate(work, change['unit'], 'unit_changed', edited_files(work, change),
                        parameters)
    for flop in change['flops']:
        remove_reset(changed, flop)
    for name in (original, changed):
        zero_start(name)
    files = [original, changed]
    unit_ports = ports(original, 'unit_original')
    if unit_ports != ports(changed, 'unit_changed'):
        raise RuntimeError('the changed copy has other ports')
    joins = harness(work, change, unit_ports)

    script = ['read_rtlil %s' % os.path.basename(name) for name in files]
    script.append('read_verilog -sv -formal harness.sv')
    script.append('hierarchy -top harness')
    script.append('proc')
    script.append('flatten')
    script += joins
    script.append('setundef -undriven -anyconst w:*.start_word')
    script.append('setundef -undriven -anyseq')
    script.append('prep -top harness')
    sby = ['[options]', 'mode prove', '', '[engines]', 'abc scorr; pdr', '', '[script]'] + script
    sby += ['', '[files]'] + [os.path.basename(name) for name in files] + ['harness.sv']
    with open(os.path.join(work, 'proof.sby'), 'w') as handle:
        handle.write('\n'.join(sby) + '\n')

    # the solver runs in its own process group, which a time-out ends as a whole
    start = time.time()
    process = subprocess.Popen(['sby', '-f', 'proof.sby'], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return 'FAILED', 'no result within %d s' % timeout, time.time() - start
    with open(os.path.join(work, 'sby.log'), 'w') as handle:
        handle.write(output)
    seconds = time.time() - start
    status = re.findall(r'DONE \((\w+), rc=\d+\)', output)
    if status == ['PASS']:
        return 'PROVED', '', seconds
    if status == ['FAIL']:
        trace = re.findall(r'Writing trace to VCD file: (\S+)', output)
        return 'FAILED', 'counterexample%s' % (' in ' + trace[0] if trace else ''), seconds
    return 'FAILED', 'undecided (%s)' % (status[0] if status else 'no status'), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('changes', nargs='+')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'mutant_proofs'))
    parser.add_argument('--timeout', type=int, default=300)
    parser.add_argument('--report')
    args = parser.parse_args()
    failed = 0
    lines = []
    for path in args.changes:
        name = os.path.splitext(os.path.basename(path))[0]
        work = os.path.join(args.work, name)
        try:
            verdict, note, seconds = prove(path, work, args.timeout)
        except (RuntimeError, ValueError, OSError) as error:
            verdict, note, seconds = 'FAILED', str(error), 0.0
        lines.append('%-7s %-40s %6.1f s  %s' % (verdict, name, seconds, note))
        print(lines[-1], flush=True)
        failed += verdict != 'PROVED'
    lines.append('MUTANT PROOFS %s: %d of %d proved'
                 % ('FAIL' if failed else 'PASS', len(args.changes) - failed, len(args.changes)))
    print(lines[-1])
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
