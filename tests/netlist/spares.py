#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph as graph

SPARE = re.compile(r'spare_(\d+)_(\w+)$')
TIES = {'tielo': ('sg13g2_tielo', 'lo'), 'tiehi': ('sg13g2_tiehi', 'hi')}
DIODE = 'sg13g2_antennanp'
FANOUT_LIMIT = 8


def check_level(label, design, groups_expected, diodes_expected, used):
    problems = []
    groups = {}
    for name, instance in design.module.instances.items():
        match = SPARE.match(name)
        if match and name not in used:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = instance

    if len(groups) != groups_expected:
        problems.append('%d spare groups, expected %d' % (len(groups), groups_expected))

    # every spare flop, plain and held
    for group, cells in sorted(groups.items()):
        ties = {}
        for role, (master, level) in TIES.items():
            tie = cells.get(role)
            if tie is None or tie.master != master:
                problems.append('group %d has no %s' % (group, master))
                continue
            output = [pin for pin, direction in design.cells[master].pins.items() if direction == 'output'][0]
            net = design.pin_net(tie.name, output)
            loads = design.loads.get(net, []) if net else []
            ties[level] = net
            if len(loads) > FANOUT_LIMIT:
                problems.append('%s drives %d inputs, over the limit of %d' % (tie.name, len(loads), FANOUT_LIMIT))
            for load, pin in loads:
                if load in used:
                    continue
                if not SPARE.match(load) or int(SPARE.match(load).group(1)) != group:
                    problems.append('%s drives %s/%s outside its group' % (tie.name, load, pin))

        # diodes left open, so that none is on a scan chain, a clock or any other net
        diodes = 0
        for role, instance in sorted(cells.items()):
            if not role.startswith('diode') and instance.master != DIODE:
                continue
            diodes += 1
            if instance.master != DIODE:
                problems.append('%s is a %s, not a %s' % (instance.name, instance.master, DIODE))
            net = design.pin_net(instance.name, 'A')
            if net:
                problems.append('%s/A is on %s, not unconnected' % (instance.name, net))
        if diodes != diodes_expected and not any(name.startswith('spare_%d_' % group) for name in used):
            problems.append('group %d has %d diodes, expected %d' % (group, diodes, diodes_expected))

        flops = 0
        for role, instance in sorted(cells.items()):
            if role in TIES or role.startswith('diode') or instance.master == DIODE:
                continue
            cell = design.cells.get(instance.master)
            if cell is None:
                problems.append('%s is a %s, which no Liberty file has' % (instance.name, instance.master))
                continue
            for pin, direction in sorted(cell.pins.items()):
                net = design.pin_net(instance.name, pin)
                if direction == 'input' and net not in ties.values():
                    problems.append('%s/%s is on %s, not on a tie of its group' % (instance.name, pin, net))
                elif direction == 'output' and net and (design.loads.get(net) or len(design.drivers.get(net, [])) > 1):
                    problems.append('%s/%s drives %s' % (instance.name, pin, net))
            if cell.sequential:
                flops += 1
                if 'SCD' in cell.pins or instance.master != 'sg13g2_dfrbp_1':
                    problems.append('%s is a %s, not a plain sg13g2_dfrbp_1' % (instance.name, instance.master))
                for pin in ('CLK', 'RESET_B'):
                    if design.pin_net(instance.name, pin) != ties.get('lo'):
                        problems.append('%s/%s is not held low by its tie' % (instance.name, pin))
        if flops != 1 and not any(name.startswith('spare_%d_' % group) for name in used):
            problems.append('group %d has %d flops, expected 1' % (group, flops))

    cells = sum(len(cells) for cells in groups.values())
    for problem in problems[:20]:
        print('FAIL %s: %s' % (label, problem))
    print('%s: %d spare groups, %d cells, %s' % (label, len(groups), cells, 'FAIL' if problems else 'pass'))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--groups', type=int, nargs=2, required=True, metavar=('TOP', 'SLICE'))
    parser.add_argument('--diodes', type=int, required=True, help='unconnected diodes in each group')
    parser.add_argument('--used', action='append', default=[], metavar='LEVEL/INSTANCE',
                        help='a spare that a metal-only change has taken into the logic')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        graph.read_liberty(path, cells)
    slice_module = graph.read_verilog(arguments.slice_netlist)['hdm_slice']
    top_module = graph.read_verilog(arguments.netlist)['hdm_top']
    results = [
        check_level('hdm_top', graph.Design(top_module, cells, {'hdm_slice': slice_module}),
                    arguments.groups[0], arguments.diodes,
                    {name.split('/', 1)[1] for name in arguments.used if name.startswith('hdm_top/')}),
        check_level('hdm_slice', graph.Design(slice_module, cells), arguments.groups[1], arguments.diodes,
                    {name.split('/', 1)[1] for name in arguments.used if name.startswith('hdm_slice/')}),
    ]
    passed = results.count(True)
    print('%d passed, %d failed' % (passed, len(results) - passed))
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
