"""Liberty and flat gate-netlist readers shared by the netlist checks."""

import re

# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*([{;])'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|(\})', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        stack = []
        cell = None
        pin_names = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, opener, key, value, close = match.groups()
            if close:
                if stack:
                    kind, _ = stack.pop()
                    if kind in ('pin', 'bus'):
                        pin_names = []
                    elif kind == 'cell':
                        cell = None
                continue
            if group:
                if opener == ';':
                    continue
                name = argument.strip().strip('"')
                inside = [kind for kind, _ in stack]
                stack.append((group, name))
                if group == 'cell' and inside == ['library']:
                    cell = {'inputs': set(), 'outputs': set(), 'clock': [], 'async': [],
                            'sequential': False, 'gate': False, 'gate_clock': None, 'stateful': False}
                    cells[name] = cell
                elif cell is not None and group in ('pin', 'bus') and 'test_cell' not in inside:
                    pin_names = [name]
                elif cell is not None and group in ('ff', 'latch') and inside[-1] == 'cell':
                    cell['sequential'] = True
                elif cell is not None and group in ('ff_bank', 'latch_bank', 'statetable', 'memory'):
                    cell['stateful'] = True
                continue
            if cell is None:
                continue
            value = value.strip().strip('"')
            kind = stack[-1][0] if stack else ''
            inside = [entry for entry, _ in stack]
            if 'test_cell' in inside:
                continue
            if kind in ('pin', 'bus') and key == 'direction':
                for pin in pin_names:
                    if value == 'input':
                        cell['inputs'].add(pin)
                    elif value in ('output', 'inout'):
                        cell['outputs'].add(pin)
            elif kind in ('pin', 'bus') and key == 'clock_gate_clock_pin' and value == 'true':
                cell['gate_clock'] = pin_names[0]
            elif kind in ('pin', 'bus') and key == 'clock' and value == 'true':
                cell['stateful'] = True
            elif kind == 'cell' and key == 'clock_gating_integrated_cell':
                cell['gate'] = True
            elif kind in ('ff', 'latch') and key in ('clocked_on', 'enable'):
                cell['clock'] = re.findall(r'[A-Za-z_]\w*', value)
            elif kind in ('ff', 'latch') and key in ('clear', 'preset'):
                cell['async'] += re.findall(r'[A-Za-z_]\w*', value)

    return cells


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith('{'):
        inner = text[1:text.rindex('}')]
        return [net_name(part) for part in re.findall(r'\\\S+|[^,\s]+', inner)]
    return [net_name(text)]


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = net_name(name)
            bits = [name]
            if width:
                high, low = (int(value) for value in width[1:-1].split(':'))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == 'input' else outputs).update(bits)
            if width:
                (inputs if direction == 'input' else outputs).add(name)

    instances = {}
    unknown = set()
    body = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;', re.S | re.M)
    for cell_name, instance, connections in body.findall(text):
        if cell_name in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        if cell_name not in cells:
            unknown.add(cell_name)
            continue
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)', connections):
            pins[pin] = split_nets(nets)
        instances[net_name(instance)] = (cell_name, pins)
    if re.search(r'^\s*assign\b', text, re.M):
        raise SystemExit(f'{path} has assign statements, which the netlist reader does not follow')
    return inputs, outputs, instances, unknown
