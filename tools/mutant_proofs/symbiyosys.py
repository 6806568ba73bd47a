#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def yosys(script, log):
    with open(log, 'w') as handle:
        result = subprocess.run(['yosys', '-q', '-l', log + '.full', '-p', script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError('yosys failed, see %s.full' % log)


def read_copy(work, source, name):
    rtlil = os.path.join(work, 'symbiyosys', name + '.il')
    yosys('read_verilog -sv %s; read_verilog -icells %s; hierarchy -top proof_top; rename proof_top %s; '
          'select %s; write_rtlil -selected %s'
          % (os.path.join(HERE, 'models.sv'), source, name, name, rtlil),
          os.path.join(work, 'symbiyosys', name + '.log'))
    return rtlil


# Every flop with a reset starts at zero, because the reset in the first cycle hides its
# start value, and the flops of both copies then start alike, which lets the solver pair
# them. A flop without reset starts free.
def zero_start(rtlil):
    with open(rtlil) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r'\n  wire ((?:\w+ \d+ |\w+ )*)\\(\S+)\n', text):
        width = re.search(r'width (\d+)', match.group(1))
        widths[match.group(2)] = int(width.group(1)) if width else 1
    bits = {}
    for cell in re.findall(r'  cell \$adffe? \S+\n.*?\n  end\n', text, re.S):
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


def harness(work, ports, memories, clock, reset):
    lines = ['module harness (']
    lines.append(',\n'.join('  input [%d:0] %s' % (width - 1, name)
                            for name, direction, width in ports if direction == 'input'))
    lines.append(');')
    lines.append('')
    lines.append("  reg started = 1'b0;")
    lines.append("  always @(posedge %s) started <= 1'b1;" % clock)
    lines.append('  always @* if (!started) assume (!%s);' % reset)
    lines.append('')
    for copy in ('original', 'changed'):
        for name, direction, width in ports:
            if direction == 'output':
                lines.append('  wire [%d:0] %s_%s;' % (width - 1, name, copy))
        connections = ', '.join('.%s(%s)' % (name, name if direction == 'input'
                                             else '%s_%s' % (name, copy))
                                for name, direction, _ in ports)
        lines.append('  unit_%s %s (%s);' % (copy, copy, connections))
        lines.append('')
    lines.append('  always @* begin')
    lines.append('    if (started) begin')
    for name, direction, _ in ports:
        if direction == 'output':
            lines.append('      assert (%s_original == %s_changed);' % (name, name))
    lines.append('    end')
    lines.append('  end')
    lines.append('')

    # the memories share their stored words, and have to write and read alike
    joins = []
    for number, (path, width) in enumerate(memories):
        for copy in ('original', 'changed'):
            for wire, size in (('write_digest', 9 + 2 * width), ('use_word', 1),
                               ('use_address', 8)):
                local = '%s_%s_%d' % (wire, copy, number)
                lines.append('  (* keep *) wire [%d:0] %s;' % (size - 1, local))
                joins.append('connect -set %s \\%s.%s.%s' % (local, copy, path, wire))
        for wire in ('word', 'start_word'):
            joins.append('connect -set \\changed.%s.%s \\original.%s.%s' % (path, wire, path, wire))
        lines.append('  always @* begin')
        lines.append('    assert (write_digest_original_%d == write_digest_changed_%d);'
                     % (number, number))
        lines.append('    if (use_word_original_%d && use_word_changed_%d)' % (number, number))
        lines.append('      assert (use_address_original_%d == use_address_changed_%d);'
                     % (number, number))
        lines.append('  end')
        lines.append('')
    lines.append('endmodule')
    with open(os.path.join(work, 'symbiyosys', 'harness.sv'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return joins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('work')
    parser.add_argument('--unit', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--reset', default='rst_n')
    parser.add_argument('--timeout', type=int, default=300)
    args = parser.parse_args()
    work = args.work
    os.makedirs(os.path.join(work, 'symbiyosys'), exist_ok=True)

    with open(os.path.join(work, 'ports.json')) as handle:
        module = json.load(handle)['modules'][args.unit]
    ports = [(name, port['direction'], len(port['bits']))
             for name, port in module['ports'].items()]
    golden = os.path.join(work, 'golden', 'unit.v')
    with open(golden) as handle:
        text = handle.read()
    memories = [(name, int(width)) for width, name in
                re.findall(r'\n  RM_IHPSG13_1P_256x(\d+)_c2_bm_bist \\(\S+) ', text)]
    gated = 'sg13g2_slgcp_' in text

    try:
        copies = [read_copy(work, golden, 'unit_original'),
                  read_copy(work, os.path.join(work, 'changed', 'unit.v'), 'unit_changed')]
        for copy in copies:
            zero_start(copy)
        joins = harness(work, ports, memories, args.clock, args.reset)
    except (RuntimeError, OSError, KeyError) as error:
        print('FAILED %s' % error)
        return 0

    # Gated clocks need the solver to see each clock edge, so such units are proved with
    # every clock as an input.
    script = ['read_verilog -sv models.sv']
    script += ['read_rtlil %s' % os.path.basename(copy) for copy in copies]
    script.append('read_verilog -sv -formal harness.sv')
    script += ['hierarchy -top harness', 'proc', 'flatten'] + joins
    script.append('setundef -undriven -anyconst w:*.start_word')
    script.append('setundef -undriven -anyseq')
    script.append('prep -top harness')
    options = ['[options]', 'mode prove'] + (['multiclock on'] if gated else [])
    sby = options + ['', '[engines]', 'abc scorr; pdr', '', '[script]'] + script
    sby += ['', '[files]', os.path.join(HERE, 'models.sv')]
    sby += [os.path.basename(copy) for copy in copies] + ['harness.sv']
    folder = os.path.join(work, 'symbiyosys')
    with open(os.path.join(folder, 'proof.sby'), 'w') as handle:
        handle.write('\n'.join(sby) + '\n')

    # the solver runs in its own process group, which a time-out ends as a whole
    process = subprocess.Popen(['sby', '-f', 'proof.sby'], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        print('FAILED no answer within %d s' % args.timeout)
        return 0
    with open(os.path.join(folder, 'sby.log'), 'w') as handle:
        handle.write(output)
    status = re.findall(r'DONE \((\w+), rc=\d+\)', output)
    if status == ['PASS']:
        print('PROVED')
    elif status == ['FAIL']:
        trace = re.findall(r'Writing trace to VCD file: (\S+)', output)
        print('FAILED counterexample%s' % (' in symbiyosys/' + trace[0] if trace else ''))
    else:
        print('FAILED undecided (%s)' % (status[0] if status else 'no status'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
