#!/usr/bin/env python3
import argparse
import re
import sys


def cell_blocks(text):
    return re.finditer(r'\n  (\\?\S+) +(?:#\((?:(?!\n  \) ).)*\n  \) )?(\\?\S+) +\((.*?)\n  \);', text, re.S)


# A flop of the reference is a word cell; without its reset it becomes the same cell
# without the asynchronous clear, which takes its data input at every edge.
def reference(text, flop):
    wire = '\\u_unit.%s ' % flop
    found = [block for block in cell_blocks(text)
             if block.group(1) in ('\\$adff', '\\$adffe') and '.Q(%s)' % wire in block.group(3)]
    if len(found) != 1:
        raise RuntimeError('%d word cells drive all of %s' % (len(found), flop))
    cell = found[0].group(0)
    plain = cell.replace('\\$adff', '\\$dff', 1)
    plain = re.sub(r'\n    \.ARST_(POLARITY|VALUE)\([^)]*\),?', '', plain)
    plain = re.sub(r'\n    \.ARST\([^)]*\),?', '', plain)
    plain = re.sub(r',(\n  \) )', r'\1', plain)
    return text.replace(cell, plain), 1


# A flop of the netlist is one cell a bit, named after its register; its clear is tied off.
def netlist(text, flop):
    name = re.compile(r'\\u_unit\.%s(\[\d+\])?\$\S*$' % re.escape(flop))
    count = 0
    for block in cell_blocks(text):
        if not name.match(block.group(2)):
            continue
        cell = block.group(0)
        tied, pins = re.subn(r'(\.(?:RESET_B|SET_B)\()[^)]*\)', r"\g<1>1'b1)", cell)
        if pins != 1:
            raise RuntimeError('%s has %d clear pins' % (block.group(2), pins))
        text = text.replace(cell, tied)
        count += 1
    if not count:
        raise RuntimeError('no flop of %s in the netlist' % flop)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('form', choices=['reference', 'netlist'])
    parser.add_argument('design')
    parser.add_argument('flops', nargs='*')
    args = parser.parse_args()
    with open(args.design) as handle:
        text = handle.read()
    try:
        for flop in args.flops:
            text, count = (reference if args.form == 'reference' else netlist)(text, flop)
            print('%s: reset of %s removed from %d cell%s'
                  % (args.form, flop, count, '' if count == 1 else 's'))
    except RuntimeError as error:
        print('%s: %s' % (args.design, error), file=sys.stderr)
        return 1
    with open(args.design, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
