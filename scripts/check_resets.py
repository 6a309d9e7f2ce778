#!/usr/bin/env python3
"""Reset domains of a flat gate netlist: no flip-flop may be reset
asynchronously by the reset input of another clock."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from netlist_views import read_liberty, read_netlist

# Tracing

class Netlist:
    def __init__(self, inputs, instances, cells):
        self.inputs = inputs
        self.instances = instances
        self.cells = cells
        self.driver = {}
        for instance, (cell_name, pins) in instances.items():
            cell = cells[cell_name]
            for pin, nets in pins.items():
                if pin in cell['outputs']:
                    for net in nets:
                        self.driver[net] = instance
        self.clock_memo = {}
        self.reset_memo = {}

    def pin_nets(self, instance, names):
        _, pins = self.instances[instance]
        nets = []
        for name in names:
            nets += pins.get(name, [])
        return nets

    def clock_roots(self, net, path=()):
        if net in self.clock_memo:
            return self.clock_memo[net]
        if net in self.inputs:
            return {net}
        instance = self.driver.get(net)
        if instance is None or net in path:
            return set()
        cell = self.cells[self.instances[instance][0]]
        if cell['sequential'] and not cell['gate']:
            roots = {f'register {instance}'}
        elif cell['gate']:
            clock_pin = cell['gate_clock'] or (cell['clock'] or ['CLK'])[0]
            roots = set()
            for source in self.pin_nets(instance, [clock_pin]):
                roots |= self.clock_roots(source, path + (net,))
        else:
            roots = set()
            for source in self.pin_nets(instance, sorted(cell['inputs'])):
                roots |= self.clock_roots(source, path + (net,))
        self.clock_memo[net] = roots
        return roots

    # A flop passes on only what reaches its own asynchronous pins, never its D
    def reset_sources(self, net, path=()):
        if net in self.reset_memo:
            return self.reset_memo[net]
        if net in self.inputs:
            return {net}
        instance = self.driver.get(net)
        if instance is None or net in path:
            return set()
        cell = self.cells[self.instances[instance][0]]
        if cell['gate']:
            sources = set()
        elif cell['sequential']:
            sources = set()
            for source in self.pin_nets(instance, cell['async']):
                sources |= self.reset_sources(source, path + (net,))
        else:
            sources = set()
            for source in self.pin_nets(instance, sorted(cell['inputs'])):
                sources |= self.reset_sources(source, path + (net,))
        self.reset_memo[net] = sources
        return sources


def group_name(instance):
    name = instance.split('$')[0]
    return re.sub(r'\[\d+\]', '[*]', name)


def read_allowed(path):
    allowed = []
    if not path:
        return allowed
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise SystemExit(f'check_resets: {path}:{number}: an exception needs a pattern and its reason')
        allowed.append([words[0], words[1], 0])
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--domain', action='append', required=True, metavar='CLOCK=RESET')
    parser.add_argument('--allow', help='file of exceptions: a flop name pattern and its reason on each line')
    args = parser.parse_args()

    domains = {}
    for entry in args.domain:
        clock, reset = entry.split('=')
        domains[clock] = reset
    resets = set(domains.values())

    cells = read_liberty(args.liberty)
    inputs, _, instances, unknown = read_netlist(args.netlist, cells)
    if unknown:
        raise SystemExit('check_resets: cells without a Liberty view: ' + ', '.join(sorted(unknown)))
    for clock, reset in domains.items():
        if clock not in inputs or reset not in inputs:
            raise SystemExit(f'check_resets: {clock} or {reset} is not an input of the netlist')
    netlist = Netlist(inputs, instances, cells)
    allowed = read_allowed(args.allow)

    counts = defaultdict(lambda: defaultdict(int))
    failures = defaultdict(list)
    flops = 0
    for instance, (cell_name, _) in sorted(instances.items()):
        cell = cells[cell_name]
        if not cell['sequential'] or cell['gate']:
            continue
        flops += 1
        roots = set()
        for net in netlist.pin_nets(instance, cell['clock']):
            roots |= netlist.clock_roots(net)
        clocks = roots & set(domains)
        if len(clocks) != 1 or roots - set(domains) - inputs:
            failures[('no single clock', ', '.join(sorted(roots)) or 'none')].append(instance)
            continue
        clock = clocks.pop()
        sources = set()
        for net in netlist.pin_nets(instance, cell['async']):
            sources |= netlist.reset_sources(net)
        counts[clock]['flops'] += 1
        for source in sources & resets:
            counts[clock][source] += 1
        foreign = sorted((sources & resets) - {domains[clock]})
        if not foreign:
            continue
        exception = next((entry for entry in allowed if fnmatch.fnmatchcase(instance, entry[0])), None)
        if exception:
            exception[2] += 1
            continue
        failures[(clock, ' and '.join(foreign))].append(instance)

    print(f'{flops} flip-flops in {args.netlist}')
    for clock in sorted(domains):
        line = ', '.join(f'{counts[clock][reset]} by {reset}' for reset in sorted(resets))
        print(f'{clock}: {counts[clock]["flops"]} flip-flops, asynchronously reset {line}')
    for pattern, reason, used in allowed:
        state = f'{used} flip-flops' if used else 'matches nothing'
        print(f'exception {pattern}: {state} ({reason})')

    failed = False
    for (clock, reset), names in sorted(failures.items()):
        failed = True
        groups = defaultdict(int)
        for name in names:
            groups[group_name(name)] += 1
        if clock == 'no single clock':
            print(f'FAIL {len(names)} flip-flops without a single clock domain (clock from {reset})')
        else:
            print(f'FAIL {len(names)} {clock} flip-flops can be reset asynchronously by {reset}')
        for group, count in sorted(groups.items()):
            print(f'  {group} ({count})')
    for pattern, _, used in allowed:
        if not used:
            failed = True
            print(f'FAIL exception {pattern} matches no flip-flop that needs it')
    print('check_resets: FAIL' if failed else 'check_resets: PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
