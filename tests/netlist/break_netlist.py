#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph as graph


def instance_span(text, name):
    """Start and end of the declaration of instance name."""
    escaped = '\\' + name + ' ' if not re.fullmatch(r'[A-Za-z_][\w$]*', name) else None
    pattern = re.escape(escaped) if escaped else r'(?<![\w$\\])' + re.escape(name) + r'(?![\w$])'
    match = re.search(r'\n\s*\w+\s+' + pattern + r'\s*\(', text)
    if match is None:
        raise SystemExit('no instance %s' % name)
    end = text.index(';', match.end())
    return match.start() + 1, end + 1


def tie_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    declaration = text[start:end]
    changed, count = re.subn(r'\.' + re.escape(pin) + r'\s*\([^()]*\)', ".%s(1'b%d)" % (pin, value), declaration)
    if count != 1:
        raise SystemExit('no pin %s on %s' % (pin, name))
    return text[:start] + changed + text[end:]


def unclamp(text, name):
    """Replace an AND2 clamp by a buffer from its data input."""
    start, end = instance_span(text, name)
    declaration = text[start:end]
    data = re.search(r'\.A\s*\(([^()]*)\)', declaration).group(1)
    output = re.search(r'\.X\s*\(([^()]*)\)', declaration).group(1)
    label = re.search(r'\w+\s+(\\\S+ |\S+)', declaration).group(1)
    return text[:start] + 'sg13g2_buf_1 %s(.A(%s), .X(%s));' % (label, data, output) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--unclamp', metavar='INSTANCE')
    parser.add_argument('--tie', nargs=3, metavar=('INSTANCE', 'PIN', 'VALUE'))
    parser.add_argument('--unreset-port', metavar='PORT', help='take the reset off the register behind PORT')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--slice-netlist')
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.unclamp:
        text = unclamp(text, arguments.unclamp)
    if arguments.tie:
        instance, pin, value = arguments.tie
        text = tie_pin(text, instance, pin, int(value))
    if arguments.unreset_port:
        cells = {}
        for path in arguments.liberty:
            graph.read_liberty(path, cells)
        partitions = {}
        if arguments.slice_netlist:
            partitions = {'hdm_slice': graph.read_verilog(arguments.slice_netlist)['hdm_slice']}
        module = list(graph.read_verilog(arguments.source).values())[0]
        design = graph.Design(module, cells, partitions)
        root, _ = design.buffer_root(design.net(arguments.unreset_port))
        driver = design.driver(root)
        if driver is None or driver[0] == 'port' or not design.master(driver[0]).clear:
            raise SystemExit('no register with a reset behind %s' % arguments.unreset_port)
        print('reset taken off %s' % driver[0])
        text = tie_pin(text, driver[0], 'RESET_B', 1)
    with open(arguments.target, 'w') as output:
        output.write(text)


if __name__ == '__main__':
    main()
