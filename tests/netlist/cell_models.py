#!/usr/bin/env python3

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--delay', default='0.1', help='register clock-to-output delay in ns')
    arguments = parser.parse_args()

    text = open(arguments.source).read()

    # icarus rejects the kit's specify blocks, and without them the delayed
    # pins of the timing checks must be the pins themselves
    text = re.sub(r'\bspecify\b.*?\bendspecify\b', '', text, flags=re.S)
    text = re.sub(r'\bdelayed_(\w+)', r'\1', text)

    # A register on the ungated clock would otherwise change in the same time
    # step in which a register behind a clock buffer or a slice clock gate
    # samples it, and bits would be lost. The delay is far below the period.
    def delay_outputs(match):
        module = match.group(0)
        if 'ihp_dff' not in module:
            return module
        return re.sub(r'\bbuf\s*\(\s*(Q|Q_N)\s*,', r'buf #(%s) (\1,' % arguments.delay, module)

    text = re.sub(r'\bmodule\b.*?\bendmodule\b', delay_outputs, text, flags=re.S)
    with open(arguments.target, 'w') as output:
        output.write(text)


if __name__ == '__main__':
    main()
