#!/usr/bin/env python3
"""Peak crosstalk noise on the quiet nets of a layout, from the table of couplings,
loads and slews that the layout tool writes, against a margin of the supply."""

import argparse
import math
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def liberty_blocks(text):
    """Yield (kind, name, body) of every group at any depth of a Liberty file."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = match.end()


def numbers(body, key):
    match = re.search(key + r'\s*\(([\s\\]*(?:"[^"]*"[\s,\\]*)+)\)', body)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(',')] for row in rows]


def holding_resistance(path):
    """Effective resistance in kohm of every output pin, by cell: the slope of the
    delay over load at the smallest input slew, over ln 2, the weaker of rise and fall."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    resistance = {}
    for kind, cell, cell_body in liberty_blocks(text):
        if kind != 'cell':
            continue
        for pin_kind, pin, pin_body in liberty_blocks(cell_body):
            if pin_kind != 'pin' or not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            worst = 0.0
            for table_kind, _, table in liberty_blocks(pin_body):
                if table_kind not in ('cell_rise', 'cell_fall'):
                    continue
                loads = numbers(table, 'index_2')
                values = numbers(table, 'values')
                if not loads or not values or len(loads[0]) < 2:
                    continue
                slope = (values[0][1] - values[0][0]) / (loads[0][1] - loads[0][0])
                worst = max(worst, slope / math.log(2))
            if worst > 0:
                resistance[(cell, pin)] = worst
    if not resistance:
        raise Failure(f'no output drive tables in {path}')
    return resistance


def read_table(path):
    header, victims, aggressors = {}, [], defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.split('\t')
        if fields[0] == 'H' and len(fields) >= 3:
            header[fields[1]] = fields[2:]
        elif fields[0] == 'V' and len(fields) == 13:
            victims.append(dict(zip(
                ('class', 'net', 'driver', 'cell', 'pin', 'load', 'wire', 'coupled', 'unnamed', 'delay', 'layers', 'root'),
                fields[1:])))
        elif fields[0] == 'A' and len(fields) == 8:
            aggressors[fields[1]].append(dict(zip(('net', 'cc', 'slew', 'cell', 'run', 'layer'), fields[2:])))
        else:
            raise Failure(f'{path}:{number}: unparsed line: {line}')
    for key in ('level', 'parasitics', 'design', 'port_driver'):
        if key not in header:
            raise Failure(f'{path} has no {key} line')
    if float(header['design'][1]) <= 0:
        raise Failure(f'{path}: the parasitics hold no couplings')
    if not victims:
        raise Failure(f'{path} lists no victim nets')
    return header, victims, aggressors


def peak(victim, couplings, resistance, port_driver, ramp_share, roots):
    """Peak of the glitch as a share of the supply, and each aggressor's part.
    Nets of one class and one root (a reset, clock, scan enable or clamp tree) switch only with
    the victim, so they put no glitch on it while it is quiet."""
    if victim['cell'] == 'port':
        if not port_driver:
            raise Failure(f"{victim['class']} net {victim['net']} is driven by a port without a driving cell")
        key = tuple(port_driver)
    else:
        key = (victim['cell'], victim['pin'])
    if key not in resistance:
        raise Failure(f"{victim['class']} net {victim['net']}: no drive table for {key[0]} {key[1]}")
    load = float(victim['load'])
    if load <= 0:
        raise Failure(f"{victim['class']} net {victim['net']} has no load")

    # kohm x fF = ps; the wire's own delay is added to the driver's time constant
    tau = resistance[key] * load
    if victim['delay'] != '-':
        tau += float(victim['delay']) * 1000.0 / math.log(2)
    parts = []
    for aggressor in couplings:
        share = float(aggressor['cc']) / load
        if aggressor['slew'] == 'quiet' or aggressor['cell'].startswith('sg13g2_tie'):
            continue
        if roots.get((victim['class'], aggressor['net'])) == victim['root']:
            continue
        if aggressor['slew'] == '-' or victim['delay'] == '-':
            factor = 1.0
        else:
            ramp = float(aggressor['slew']) * 1000.0 / ramp_share
            factor = tau / ramp * (1.0 - math.exp(-ramp / tau))
        parts.append((share * factor, aggressor))
    parts.sort(key=lambda part: -part[0])
    return sum(part[0] for part in parts), parts, resistance[key], tau


def stronger_driver(victim, couplings, resistance, port_driver, ramp_share, roots, target, dont_use):
    """The smallest larger size of the victim's driver that brings its bound under the target,
    or the largest size if none does, with the bound that it gives; None where no larger size helps."""
    match = re.match(r'^(.*)_(\d+)$', victim['cell'])
    if victim['cell'] == 'port' or not match:
        return None
    family, size = match.group(1), int(match.group(2))
    sizes = sorted(int(cell.rsplit('_', 1)[1]) for cell, pin in resistance
                   if pin == victim['pin'] and cell.rsplit('_', 1)[0] == family and cell.rsplit('_', 1)[1].isdigit()
                   and int(cell.rsplit('_', 1)[1]) > size and cell not in dont_use)
    best = None
    for candidate in sizes:
        cell = f'{family}_{candidate}'
        noise = peak(dict(victim, cell=cell), couplings, resistance, port_driver, ramp_share, roots)[0]
        best = (cell, noise)
        if noise <= target:
            break
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--margin', type=float, required=True)
    parser.add_argument('--ramp-share', type=float, default=0.6,
                        help="share of the swing between the library's slew thresholds")
    parser.add_argument('--classes', required=True, help='classes that must have nets, comma separated')
    parser.add_argument('--estimates', help='lines of net and peak (share of the supply) that the layout tool '
                        'gave itself; the larger of its figure and the bound is reported')
    parser.add_argument('--fixes', help='file of drivers to upsize: net, instance, cell, new cell, bound before and after')
    parser.add_argument('--fix-above', type=float, default=0.85,
                        help='share of the margin above which a net gets a fix, to leave room for the last repair')
    parser.add_argument('--fix-target', type=float, default=0.7, help='share of the margin that a fix aims for')
    parser.add_argument('--wire-fixes', action='store_true',
                        help='also name a repeater or a spacing rule where no driver size is enough')
    parser.add_argument('--clock-layers', help='layers that a clock wire over its margin is moved to, such as Metal5-TopMetal1')
    parser.add_argument('--buffer', default='sg13g2_buf_16', help='buffer put beside a driver that cannot grow enough')
    parser.add_argument('--dont-use', default='', help='cells that a fix may not take, space separated')
    parser.add_argument('--clock-dont-use', default='',
                        help='cells that a fix of a clock net may not take either, to keep its rms current within the rule')
    parser.add_argument('--report', required=True)
    parser.add_argument('--nets', required=True)
    arguments = parser.parse_args()

    try:
        header, victims, aggressors = read_table(arguments.table)
        resistance = holding_resistance(arguments.liberty)
        roots = {(victim['class'], victim['net']): victim['root'] for victim in victims}
        results = []
        for victim in victims:
            noise, parts, drive, tau = peak(victim, aggressors[victim['net']], resistance,
                                            header['port_driver'][0].split(), arguments.ramp_share, roots)
            victim['bound'] = noise
            results.append((victim, noise, parts, drive, tau))
        estimates = {}
        if arguments.estimates:
            for line in open(arguments.estimates):
                fields = line.split()
                if len(fields) != 2:
                    raise Failure(f'{arguments.estimates}: unparsed line: {line.strip()}')
                estimates[fields[0]] = float(fields[1])
        named = set()
        for index, (victim, noise, parts, drive, tau) in enumerate(results):
            if victim['net'] in estimates:
                named.add(victim['net'])
                victim['estimate'] = estimates[victim['net']]
                results[index] = (victim, max(noise, estimates[victim['net']]), parts, drive, tau)
        for net in set(estimates) - named:
            raise Failure(f'the layout tool names {net}, which is in no class')
        found = {victim['class'] for victim in victims}
        for name in arguments.classes.split(','):
            if name not in found:
                raise Failure(f'no {name} nets in {arguments.table}')
    except Failure as error:
        print(f'FAIL noise: {error}')
        return 1

    level = header['level'][0]
    # A stronger driver where one brings the bound under the target. Where none
    # does, or where the layout tool's own estimate is over the margin, the wire
    # or the driver cannot grow enough. A strong buffer beside the driver is
    # taken where it is enough, else a repeater halfway along the wire. Clock
    # wires get no buffer, since a larger driver breaks their current rule,
    # and a wider spacing tried on them made the routes longer and the noise
    # worse, so where layers are named they move to the thick upper metal.
    # Otherwise a clock wire is named for a repeater, which the layout tool
    # puts only where it can take every load, so that the subtree keeps its
    # balance, else for a copy of its driver; where neither is put, the
    # layers named take the wire.
    # A net driven from a port, whose driver is the board's, takes a wider
    # spacing. Without wire fixes the largest driver that helps is taken.
    fixes = {}
    for victim, noise, parts, drive, tau in results:
        if noise <= arguments.margin * arguments.fix_above:
            continue
        target = arguments.margin * arguments.fix_target
        fix = None
        if victim['bound'] > target:
            fix = stronger_driver(victim, aggressors[victim['net']], resistance, header['port_driver'][0].split(),
                                  arguments.ramp_share, roots, target,
                                  set(arguments.dont_use.split()) | (set(arguments.clock_dont_use.split())
                                                                     if victim['class'] == 'clock' else set()))
        if fix and fix[1] <= target:
            fixes[victim['net']] = [fix]
        elif victim['cell'] == 'port' and arguments.wire_fixes:
            fixes[victim['net']] = [('spacing', None)]
        elif victim['class'] == 'clock' and arguments.wire_fixes:
            wires = [('repeater', None)] + ([(f'layers {arguments.clock_layers}', None)] if arguments.clock_layers else [])
            fixes[victim['net']] = ([fix] if fix and fix[1] < victim['bound'] else []) + wires
        elif victim['class'] != 'clock' and arguments.wire_fixes:
            buffered = peak(dict(victim, cell=arguments.buffer, pin='X'), aggressors[victim['net']], resistance,
                            header['port_driver'][0].split(), arguments.ramp_share, roots)[0]
            # Where only the layout tool's own estimate is over, the wire is
            # too long for any driver, and a buffer beside it changes nothing.
            by_estimate = victim.get('estimate', 0.0) > arguments.margin * arguments.fix_above
            if buffered <= target and not by_estimate:
                fixes[victim['net']] = [(f'buffer {arguments.buffer}', buffered)]
            else:
                wire = ('repeater', None)
                fixes[victim['net']] = [fix, wire] if fix and fix[1] < victim['bound'] else [wire]
        elif fix and fix[1] < victim['bound']:
            fixes[victim['net']] = [fix]
    if arguments.fixes:
        with open(arguments.fixes, 'w') as out:
            written = set()
            for victim, noise, parts, drive, tau in results:
                if victim['net'] not in fixes or victim['net'] in written:
                    continue
                written.add(victim['net'])
                for cell, after in fixes[victim['net']]:
                    after = '-' if after is None else f'{after:.3f}'
                    out.write(f"{victim['class']}\t{victim['net']}\t{victim['driver'].rsplit('/', 1)[0]}\t{victim['cell']}\t{cell}\t"
                              f"{victim['bound']:.3f}\t{after}\n")
    by_class = defaultdict(list)
    for result in results:
        by_class[result[0]['class']].append(result)

    with open(arguments.nets, 'w') as nets:
        nets.write('class\tnet\tnoise\tbound\tdriver\tcell\tR_kohm\ttau_ps\tload_fF\tcoupled_fF\twire_um\n')
        for victim, noise, parts, drive, tau in sorted(results, key=lambda result: -result[1]):
            nets.write(f"{victim['class']}\t{victim['net']}\t{noise:.3f}\t{victim['bound']:.3f}\t{victim['driver']}\t{victim['cell']}\t"
                       f"{drive:.3f}\t{tau:.1f}\t{float(victim['load']):.1f}\t{victim['coupled']}\t{victim['layers']}\n")

    lines = [f'noise: {level}, margin {arguments.margin:.2f} of the supply',
             f"noise: parasitics {header['parasitics'][0]}",
             f"noise: design wire {float(header['design'][0]):.0f} fF, coupled {float(header['design'][1]):.0f} fF",
             '',
             f"{'class':<12} {'nets':>5} {'untimed':>7} {'worst':>6}  {'worst net':<36} {'over':>4}"]
    over = []
    for name in sorted(by_class):
        entries = sorted(by_class[name], key=lambda result: -result[1])
        untimed = sum(1 for entry in entries if entry[0]['delay'] == '-')
        failing = [entry for entry in entries if entry[1] > arguments.margin]
        over.extend(failing)
        lines.append(f"{name:<12} {len(entries):>5} {untimed:>7} {entries[0][1]:>6.3f}  "
                     f"{entries[0][0]['net']:<36} {len(failing):>4}")
    lines.append('')
    if over:
        lines.append(f'over margin: {len(over)} nets')
        for victim, noise, parts, drive, tau in over:
            if 'estimate' in victim:
                lines.append(f"over {victim['class']} {victim['net']} {victim['estimate']:.3f} by the layout tool's own estimate")
            lines.append(f"over {victim['class']} {victim['net']} bound {victim['bound']:.3f}: driver {victim['driver']} "
                         f"{victim['cell']} ({drive * 1000:.0f} ohm), tau {tau:.0f} ps, load {float(victim['load']):.1f} fF, "
                         f"coupled {float(victim['coupled']):.1f} fF, wire {victim['layers']}")
            if victim['net'] in fixes:
                for cell, after in fixes[victim['net']]:
                    if after is None:
                        lines.append(f"over     fix: no driver size or buffer is enough, {cell}")
                    else:
                        lines.append(f"over     fix: {cell} gives {after:.3f}")
            else:
                lines.append("over     fix: no driver size is enough, and none is named")
            for share, aggressor in parts[:4]:
                lines.append(f"over     {aggressor['net']} {float(aggressor['cc']):.2f} fF slew {aggressor['slew']} "
                             f"({aggressor['cell']}), parallel {aggressor['run']} um on {aggressor['layer']}: {share:.3f}")
    else:
        lines.append('over margin: none')
    text = '\n'.join(lines) + '\n'
    open(arguments.report, 'w').write(text)
    print(text, end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
