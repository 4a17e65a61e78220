#!/usr/bin/env python3

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--rail', help='hierarchical name of the rail signal, whose fall loses the contents')
    parser.add_argument('--stuck-bit', type=int, help='read data bit held at 0 in every macro')
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    declaration = re.search(r'reg \[P_DATA_WIDTH-1:0\]\s+dr_r;', text)
    if declaration is None:
        raise SystemExit('no output register in %s' % arguments.source)
    added = ''
    if arguments.rail:
        added += '''

always @(negedge %s) begin : rail_off
   integer word;
   for (word = 0; word < 2**P_ADDR_WIDTH; word = word + 1)
      memory[word] = {P_DATA_WIDTH{1'bx}};
   dr_r = {P_DATA_WIDTH{1'bx}};
end
''' % arguments.rail
    text = text[:declaration.end()] + added + text[declaration.end():]
    if arguments.stuck_bit is not None:
        output = re.search(r'assign\s+A_DOUT\s*=\s*dr_r\s*;', text)
        if output is None:
            raise SystemExit('no output assignment in %s' % arguments.source)
        text = text[:output.start()] + 'assign A_DOUT = dr_r & ~({{(P_DATA_WIDTH-1){1\'b0}}, 1\'b1} << %d);' % (
            arguments.stuck_bit) + text[output.end():]
    with open(arguments.target, 'w') as target:
        target.write(text)


if __name__ == '__main__':
    main()
