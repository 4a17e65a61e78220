#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph as graph

SLICE_CHAINS = 4

# shift mode at the pins, as the tester drives them
SHIFT = {'test_mode': 1, 'scan_en': 1, 'rst_n': 1, 'hresetn': 1, 'pwr_good': 0}


def is_scan_data(design, instance, pin):
    cell = design.master(instance)
    return cell is not None and cell.state_names and pin == 'SCD'


class Tracer:
    def __init__(self, design, port_values, partitions_tracers=None):
        self.design = design
        self.values = {('port', name): value for name, value in port_values.items()}
        self.partitions = partitions_tracers or {}
        self.evaluator = graph.Evaluator(design, self.values)
        self.end_ports = set()

    def polarity(self, instance, input_pin, output_pin):
        """+1 or -1 where the cell passes input_pin to output_pin in shift mode, else 0."""
        cell = self.design.master(instance)
        function = graph.parse_function(cell.functions[output_pin])
        evaluator = self.evaluator
        results = []
        for value in (0, 1):
            def read(name, value=value):
                if name == input_pin:
                    return value
                net = self.design.pin_net(instance, name)
                return evaluator.net(net) if net else None
            results.append(function(read))
        return {(0, 1): 1, (1, 0): -1}.get(tuple(results), 0)

    def next_element(self, net):
        """The next chain element after net: (kind, instance or port, pin, polarity)."""
        frontier = [(net, 1)]
        seen = set()
        for _ in range(16):
            found = []
            following = []
            for current, sign in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.design.loads.get(current, []):
                    if instance == 'port':
                        if pin in self.end_ports:
                            found.append(('port', pin, None, sign))
                    elif instance in self.partitions_of():
                        if pin.startswith('scan_in'):
                            found.append(('partition', instance, pin, sign))
                    elif is_scan_data(self.design, instance, pin):
                        found.append(('flop', instance, pin, sign))
                    else:
                        cell = self.design.master(instance)
                        if cell is None or cell.sequential:
                            continue
                        for output, direction in cell.pins.items():
                            if direction == 'output' and output in cell.functions:
                                step = self.polarity(instance, pin, output)
                                if step:
                                    following.append((self.design.pin_net(instance, output), sign * step))
            if found:
                return found
            frontier = [item for item in following if item[0]]
            if not frontier:
                return []
        return []

    def partitions_of(self):
        if not hasattr(self, '_partition_instances'):
            self._partition_instances = {name for name, instance in self.design.module.instances.items()
                                         if instance.master in self.partitions}
        return self._partition_instances

    def trace(self, start_net, end_ports):
        """Follow a chain from start_net. Returns (length, polarity, end port, problems)."""
        self.end_ports = end_ports
        self.entered = []
        length = 0
        sign = 1
        net = start_net
        problems = []
        while True:
            elements = self.next_element(net)
            if len(elements) != 1:
                problems.append('after %d cells the chain reaches %s' % (
                    length, ', '.join('%s %s' % (kind, name) for kind, name, _, _ in elements) or 'nothing'))
                return length, sign, None, problems
            kind, name, pin, step = elements[0]
            sign *= step
            if kind == 'port':
                if name not in end_ports:
                    problems.append('the chain ends on port %s' % name)
                return length, sign, name, problems
            if kind == 'partition':
                self.entered.append('%s/%s' % (name, pin))
                master = self.design.instance(name).master
                inner = self.partitions[master]
                saved = self.end_ports
                inner_length, inner_sign, inner_end, inner_problems = inner.trace(
                    inner.design.net(pin), set(port for port in inner.design.ports
                                               if inner.design.ports[port] == 'output' and port.startswith('scan_out')))
                self.end_ports = saved
                problems.extend('%s: %s' % (name, problem) for problem in inner_problems)
                if inner_end is None:
                    return length, sign, None, problems
                length += inner_length
                sign *= inner_sign
                net = self.design.pin_net(name, inner_end)
                if net is None:
                    problems.append('%s/%s is not connected' % (name, inner_end))
                    return length, sign, None, problems
                continue
            length += 1
            if length > 100000:
                problems.append('the chain loops')
                return length, sign, None, problems
            cell = self.design.master(name)
            output = 'Q' if 'Q' in cell.functions else [pin for pin in cell.functions][0]
            if cell.functions[output] != cell.state_names[0]:
                sign = -sign
            net = self.design.pin_net(name, output)
            if net is None:
                problems.append('scan cell %s drives nothing' % name)
                return length, sign, None, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--chains', type=int, default=21)
    parser.add_argument('--out', required=True, help='folder for the chain tables')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        graph.read_liberty(path, cells)
    slice_module = graph.read_verilog(arguments.slice_netlist)['hdm_slice']
    top_module = graph.read_verilog(arguments.netlist)['hdm_top']
    slice_design = graph.Design(slice_module, cells)
    top_design = graph.Design(top_module, cells, {'hdm_slice': slice_module})
    slice_values = {'test_mode': 1, 'scan_en': 1, 'rst_n': 1}
    slice_tracer = Tracer(slice_design, slice_values)
    tracer = Tracer(top_design, SHIFT, {'hdm_slice': slice_tracer})

    lengths = []
    polarities = []
    failed = 0
    for chain in range(arguments.chains):
        start = top_design.net('scan_in[%d]' % chain)
        length, sign, end, problems = tracer.trace(start, {'scan_out[%d]' % chain})
        if chain < SLICE_CHAINS * 4:
            expected = ['u_slice%d/scan_in[%d]' % (chain // SLICE_CHAINS, chain % SLICE_CHAINS)]
        else:
            expected = []
        if tracer.entered != expected:
            problems.append('the chain passes %s, expected %s' % (tracer.entered or 'no slice', expected or 'no slice'))
        lengths.append(length)
        polarities.append(0 if sign > 0 else 1)
        if problems or end != 'scan_out[%d]' % chain or length == 0:
            failed += 1
            print('FAIL chain %d: %d cells, ends at %s' % (chain, length, end))
            for problem in problems[:5]:
                print('    ' + problem)
        else:
            print('chain %d: %d cells%s' % (chain, length, ', inverted' if sign < 0 else ''))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'chain_lengths.hex'), 'w') as output:
        output.write(''.join('%x\n' % length for length in lengths))
    with open(os.path.join(arguments.out, 'chain_polarities.hex'), 'w') as output:
        output.write(''.join('%x\n' % polarity for polarity in polarities))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
