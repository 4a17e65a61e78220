#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph as graph

# registers between the power controller and a slice input that may settle while the slices power down
REGISTER_DEPTH = 2


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems, detail=''):
        if problems:
            self.failed += 1
            print('FAIL %s: %d problem(s)' % (name, len(problems)))
            for problem in problems[:12]:
                print('    ' + problem)
            if len(problems) > 12:
                print('    and %d more' % (len(problems) - 12))
        else:
            self.passed += 1
            print('pass %s%s' % (name, ': ' + detail if detail else ''))


def read_upf(path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'upf_dump.tcl')
    output = subprocess.run(['tclsh', script, path], check=True, capture_output=True, text=True).stdout
    return [json.loads(line) for line in output.splitlines() if line.startswith('{')]


def flat_name(design, name):
    """A UPF path in the flat netlist: as written, or with '.' for '/'."""
    for candidate in (name, name.replace('/', '.')):
        if candidate in design.module.instances:
            return candidate
    return None


def is_and2(cell):
    outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
    inputs = [pin for pin, direction in cell.pins.items() if direction == 'input']
    if cell.sequential or len(outputs) != 1 or len(inputs) != 2 or outputs[0] not in cell.functions:
        return False
    function = graph.parse_function(cell.functions[outputs[0]])
    for left in (0, 1):
        for right in (0, 1):
            values = dict(zip(inputs, (left, right)))
            if function(values.get) != (left & right):
                return False
    return True


def describe(design, net):
    driver = design.driver(net)
    if driver is None:
        return 'net %s with %d drivers' % (net, len(design.drivers.get(net, [])))
    if driver[0] == 'port':
        return 'port %s' % driver[1]
    return '%s/%s (%s)' % (driver[0], driver[1], design.instance(driver[0]).master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--upf', required=True)
    parser.add_argument('--top', default='hdm_top')
    parser.add_argument('--slice', default='hdm_slice')
    parser.add_argument('--power-controller', default='u_power.')
    parser.add_argument('--functional-low', default='test_mode,scan_en',
                        help='ports held low in functional operation')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        graph.read_liberty(path, cells)
    slice_module = graph.read_verilog(arguments.slice_netlist)[arguments.slice]
    top_module = graph.read_verilog(arguments.netlist)[arguments.top]
    design = graph.Design(top_module, cells, {arguments.slice: slice_module})
    upf = read_upf(arguments.upf)
    results = Results()
    print('netlist %s, %d instances, %d nets' % (arguments.netlist, len(top_module.instances), len(design.drivers)))

    # partitions against the switched domain
    slices = sorted(name for name, instance in top_module.instances.items() if instance.master == arguments.slice)
    domains = {entry['positional'][0]: entry for entry in upf if entry['command'] == 'create_power_domain'}
    supplies = {entry['positional'][0]: entry for entry in upf if entry['command'] == 'set_domain_supply_net'}
    port_states = {}
    for entry in upf:
        if entry['command'] == 'add_port_state':
            port_states.setdefault(entry['positional'][0], []).extend(state[0] for state in entry.get('-state', []))
    problems = []
    switched = [name for name, entry in domains.items() if '-elements' in entry]
    elements = set()
    for name in switched:
        for element in domains[name]['-elements']:
            if flat_name(design, element) is None:
                problems.append('%s names %s, which is not in the netlist' % (name, element))
            elif design.instance(flat_name(design, element)).master != arguments.slice:
                problems.append('%s names %s, which is not a %s' % (name, element, arguments.slice))
            elements.add(flat_name(design, element) or element)
    for name in slices:
        if name not in elements:
            problems.append('%s is in no domain with -elements' % name)
    if len(slices) != 4:
        problems.append('%d instances of %s, expected 4' % (len(slices), arguments.slice))
    top_domains = [name for name, entry in domains.items() if entry.get('-include_scope')]
    if len(top_domains) != 1:
        problems.append('%d domains with -include_scope, expected 1' % len(top_domains))
    results.report('partitions', problems, '%s in %s' % (' '.join(slices), ' '.join(switched)))

    # supplies: the parent on an always-on rail, the slices on a switched one
    problems = []
    top_power = supplies.get(top_domains[0], {}).get('-primary_power_net') if top_domains else None
    if top_power is None or any(state.upper() != 'ON' for state in port_states.get(top_power, [])):
        problems.append('the parent domain supply %s is not always on (%s)' % (top_power, port_states.get(top_power)))
    for name in switched:
        power = supplies.get(name, {}).get('-primary_power_net')
        if power is None or 'OFF' not in [state.upper() for state in port_states.get(power, [])]:
            problems.append('%s supply %s has no off state, so it needs no isolation' % (name, power))
        if power == top_power:
            problems.append('%s shares the supply %s of the parent' % (name, power))
    results.report('supplies', problems, 'parent on %s, slices on %s' % (
        top_power, ' '.join(sorted({supplies.get(name, {}).get('-primary_power_net', '?') for name in switched}))))

    # the isolation rules
    strategies = {}
    for entry in upf:
        if entry['command'] == 'set_isolation':
            strategies[entry['positional'][0]] = entry
    interface_cells = {}
    for entry in upf:
        if entry['command'] == 'use_interface_cell':
            interface_cells[entry['-strategy']] = set(entry.get('-lib_cells', []))
    mapped = {}
    problems = []
    for name, strategy in strategies.items():
        if strategy.get('-applies_to') not in ('outputs', 'both'):
            problems.append('%s applies to %s, not to outputs' % (name, strategy.get('-applies_to')))
        if strategy.get('-location') != 'parent':
            problems.append('%s is located %s, but the clamps are in the parent' % (name, strategy.get('-location')))
        if strategy.get('-clamp_value') != '0':
            problems.append('%s clamps to %s, but an AND2 clamps to 0' % (name, strategy.get('-clamp_value')))
        if strategy.get('-isolation_sense') != 'low':
            problems.append('%s has sense %s, but the AND2 clamps while its enable is low' % (
                name, strategy.get('-isolation_sense')))
        if strategy.get('-isolation_power_net') != top_power:
            problems.append('%s is powered by %s, not by the parent supply %s' % (
                name, strategy.get('-isolation_power_net'), top_power))
        for element in strategy.get('-elements', []):
            if flat_name(design, element) not in slices:
                problems.append('%s names element %s, which is no slice' % (name, element))
        for instance, port in strategy.get('-instance', []):
            mapped.setdefault(port, []).append((name, instance))
        if name not in interface_cells:
            problems.append('%s has no interface cell' % name)
    results.report('isolation rules', problems, '%d rules, clamp to 0 in the parent on %s' % (len(strategies), top_power))

    # every slice output: one load, an AND2 that the UPF names for that output
    slice_outputs = []
    slice_inputs = []
    for port in slice_module.ports:
        declared = slice_module.ranges.get(port)
        bits = [port] if declared is None else ['%s[%d]' % (port, index) for index in range(min(declared), max(declared) + 1)]
        (slice_outputs if slice_module.directions[port] == 'output' else slice_inputs).extend(bits)
    enable_nets = {}
    clamp_instances = set()
    for slice_name in slices:
        problems = []
        diode_count = 0
        for pin in slice_outputs:
            net = design.pin_net(slice_name, pin)
            label = '%s/%s' % (slice_name, pin)
            if net is None:
                problems.append('%s is not connected' % label)
                continue
            drivers = design.drivers.get(net, [])
            if drivers != [(slice_name, pin)]:
                problems.append('%s: net %s has drivers %s' % (label, net, drivers))
            # an antenna diode has no output, so it reads nothing from the dead rail
            loads = design.loads.get(net, [])
            diodes = [load for load in loads if load[0] != 'port' and design.master(load[0]) is not None
                      and 'output' not in design.master(load[0]).pins.values()]
            diode_count += len(diodes)
            loads = [load for load in loads if load not in diodes]
            if len(loads) != 1 or loads[0][0] == 'port':
                problems.append('%s: net %s has %d loads, not one clamp: %s' % (
                    label, net, len(loads), ', '.join('%s/%s' % load for load in loads[:4])))
                continue
            clamp, data_pin = loads[0]
            cell = design.master(clamp)
            if cell is not None and design.is_buffer(clamp):
                problems.append('%s passes buffer %s (%s) on the parent supply before any clamp' % (
                    label, clamp, design.instance(clamp).master))
                continue
            if cell is None or not is_and2(cell):
                problems.append('%s reaches %s (%s), which is not an AND2' % (
                    label, clamp, design.instance(clamp).master))
                continue
            other = [name for name, direction in cell.pins.items() if direction == 'input' and name != data_pin][0]
            enable, _ = design.buffer_root(design.pin_net(clamp, other))
            enable_nets.setdefault(enable, []).append(clamp)
            clamp_instances.add(clamp)
            rules = mapped.get(label, [])
            if len(rules) != 1:
                problems.append('%s is named in %d isolation mappings' % (label, len(rules)))
                continue
            rule, instance = rules[0]
            if flat_name(design, instance) != clamp:
                problems.append('%s: UPF maps %s, the netlist clamps with %s' % (label, instance, clamp))
            if slice_name not in [flat_name(design, element) for element in strategies[rule].get('-elements', [])]:
                problems.append('%s is mapped by %s, whose elements leave out %s' % (label, rule, slice_name))
            if design.instance(clamp).master not in interface_cells.get(rule, set()):
                problems.append('%s: clamp %s is %s, the UPF allows %s' % (
                    label, clamp, design.instance(clamp).master, ' '.join(sorted(interface_cells.get(rule, [])))))
        results.report('clamps of %s' % slice_name, problems,
                       '%d outputs, each with one AND2 clamp as its only logic load (%d antenna diodes beside them)' % (
                           len(slice_outputs), diode_count))

    # mappings that name no output or no clamp of the netlist
    problems = []
    for port, rules in mapped.items():
        slice_name, _, pin = port.partition('/')
        if flat_name(design, slice_name) not in slices or pin not in slice_outputs:
            problems.append('UPF maps %s, which is no slice output' % port)
        for rule, instance in rules:
            name = flat_name(design, instance)
            if name is None:
                problems.append('%s maps %s, which is not in the netlist' % (rule, instance))
            elif name not in clamp_instances:
                problems.append('%s maps %s, which clamps no slice output' % (rule, instance))
    results.report('isolation mapping', problems, '%d mappings, all present' % sum(len(rules) for rules in mapped.values()))

    # the clamp enable: raised by the power controller and by the fail flag, released in test_mode
    power_registers = {}
    for name, instance in top_module.instances.items():
        cell = cells.get(instance.master)
        if name.startswith(arguments.power_controller) and cell is not None and cell.state_names:
            for pin in cell.functions:
                value = graph.reset_value(cell, pin)
                if value is not None:
                    power_registers[(name, pin)] = value
    low_ports = {('port', name): 0 for name in arguments.functional_low.split(',')}
    problems = []
    for enable, clamps in enable_nets.items():
        evaluator = graph.Evaluator(design, {})
        support = evaluator.support(enable)
        registers = sorted(item for item in support if item[0] != 'port')
        ports = sorted(item[1] for item in support if item[0] == 'port')
        label = 'clamp enable %s (%d clamps)' % (enable, len(clamps))
        if ports != ['test_mode']:
            problems.append('%s reads the ports %s, expected test_mode alone' % (label, ports))
        if graph.Evaluator(design, {('port', 'test_mode'): 1}).net(enable) != 1:
            problems.append('%s is not released by test_mode' % label)
        off = dict(power_registers)
        off[('port', 'test_mode')] = 0
        if graph.Evaluator(design, off).net(enable) != 0:
            problems.append('%s does not clamp with the power controller in reset' % label)
        on = {('port', 'test_mode'): 0}
        fail_flag = []
        for register in registers:
            cell = design.master(register[0])
            value = graph.reset_value(cell, register[1])
            if value is None:
                problems.append('%s reads %s/%s, which has no reset value' % (label, register[0], register[1]))
                continue
            alone = {('port', 'test_mode'): 0, register: value}
            if graph.Evaluator(design, alone).net(enable) != 0:
                problems.append('%s is not raised by %s alone in its reset state' % (label, register[0]))
            on[register] = 1 - value
            for pin in cell.pins:
                if cell.clear and pin in cell.clear:
                    clear_net = design.pin_net(register[0], pin)
                    if clear_net and ('port', 'pwr_good') in graph.Evaluator(design, {}).support(clear_net):
                        fail_flag.append(register[0])
        if graph.Evaluator(design, on).net(enable) != 1:
            problems.append('%s never releases the clamps' % label)
        if not fail_flag:
            problems.append('%s has no register cleared from pwr_good, so a fall of pwr_good waits for a clock' % label)
        print('    %s: ports %s, registers %s, cleared from pwr_good: %s' % (
            label, ' '.join(ports), ' '.join(register[0] for register in registers), ' '.join(fail_flag) or 'none'))
    for name, strategy in sorted(strategies.items()):
        signal = strategy.get('-isolation_signal', '')
        candidates = (signal, signal.replace('/', '.'))
        if not any(candidate in design.drivers for candidate in candidates):
            print('    %s: the isolation signal %s is no net of the netlist, so the clamps\' enable was traced instead' % (
                name, signal))
    if not enable_nets:
        problems.append('no clamp enable found')
    results.report('clamp enable', problems, '%d enable net(s)' % len(enable_nets))

    # every slice input is held low while the slices are off
    off = dict(power_registers)
    off.update(low_ports)
    for slice_name in slices:
        problems = []
        kinds = {}
        assumed = []
        for pin in slice_inputs:
            net = design.pin_net(slice_name, pin)
            label = '%s/%s' % (slice_name, pin)
            if net is None:
                problems.append('%s is not connected' % label)
                continue
            root, _ = design.buffer_root(net)
            driver = design.driver(root)
            if driver is None:
                problems.append('%s: %s' % (label, describe(design, root)))
                continue
            if driver[0] == 'port':
                kind = 'port %s, low in functional operation' % driver[1]
            elif design.master(driver[0]) is not None and design.master(driver[0]).clock_gate:
                kind = 'clock gate'
            elif design.master(driver[0]) is not None and design.master(driver[0]).state_names:
                kind = 'register'
            else:
                kind = 'gate'
            if graph.Evaluator(design, off, REGISTER_DEPTH).net(root) != 0:
                problems.append('%s: %s is not held low' % (label, describe(design, root)))
                continue
            if graph.Evaluator(design, power_registers, REGISTER_DEPTH).net(root) != 0:
                assumed.append(pin)
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ', '.join('%d %s' % (count, kind) for kind, count in sorted(kinds.items()))
        if assumed:
            names = ' '.join(assumed) if len(assumed) <= 8 else '%d of them' % len(assumed)
            summary += '; with %s low: %s' % (' and '.join(arguments.functional_low.split(',')), names)
        results.report('inputs of %s held low while off' % slice_name, problems, summary)

    print('%d passed, %d failed' % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == '__main__':
    sys.exit(main())
