#!/usr/bin/env python3
# Kept for reference and outside the build. It runs at commit 4e6bb71 (release 1.2).
"""Fan-in cones of the chunk-grant registers, and the graft of the fixed one."""

import argparse
import json
import random
import re
import sys

GRANT = re.compile(r"^u_bitx\.grant(_line)?\[\d+\]\$")
WIDTH = 1024


# Liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                if cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                    if match:
                        pin = {}
                        cell["pins"][match.group(2)] = pin
                        pin_depth = depth
                    if re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell["sequential"] = True
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("0" if text.strip() == "0" else "-1", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


# Flat netlist: ports, instances and their connections bit by bit
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ports = {}
    ranges = {}
    insts = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        parse_statement(statement, ports, ranges, insts)
        statement = []
    return ports, ranges, insts


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_statement(tokens, ports, ranges, insts):
    if not tokens:
        return
    if tokens[0] == "endmodule":
        tokens = tokens[1:]
        if not tokens:
            return
    head = tokens[0]
    if head == "module":
        return
    if head in ("input", "output", "inout", "wire"):
        position = 1
        bits = None
        if tokens[1] == "[":
            bits = (int(tokens[2]), int(tokens[4]))
            position = 6
        for token in tokens[position:]:
            if token == ",":
                continue
            name = name_of(token)
            if bits:
                ranges[name] = bits
            if head != "wire":
                ports[name] = head
        return
    if head == "assign":
        raise SystemExit(f"reva_cone: assign statements are not read: {' '.join(tokens[:8])}")
    master, name = tokens[0], name_of(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = tokens[position + 3:end]
            position = end + 1
        else:
            position += 1
    insts[name] = (master, pins)


def expand(tokens, ranges):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            bits.extend(f"const:{(value >> (width - 1 - k)) & 1}" for k in range(width))
            position += 1
            continue
        name = name_of(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            bits.append(f"{name}[{tokens[position + 2]}]")
            position += 4
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{k}]" for k in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


class Design:
    def __init__(self, path, cells):
        self.ports, self.ranges, raw = read_netlist(path)
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in expand([port], self.ranges):
                self.port_bits[bit] = direction
        for name, (master, pins) in raw.items():
            if master not in cells:
                raise SystemExit(f"reva_cone: no Liberty for {master} ({name})")
            library = cells[master]
            connections = {}
            for pin, tokens in pins.items():
                bits = expand(tokens, self.ranges)
                if len(bits) == 1 and pin in library["pins"]:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.insts[name] = (master, connections)
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        base = pin.split("[")[0]
        entry = pins.get(pin) or pins.get(base)
        return entry.get("direction", "input") if entry else "input"

    def is_leaf_cell(self, master):
        library = self.cells[master]
        return library["sequential"] or not any(
            "function" in pin for pin in library["pins"].values() if pin.get("direction") == "output")

    # Source of a net: a cell that computes it, or a leaf
    def source(self, net):
        if net.startswith("const:"):
            return ("const", net[6:], "")
        if net in self.driver:
            inst, pin = self.driver[net]
            master = self.insts[inst][0]
            if self.is_leaf_cell(master):
                kind = "macro" if not self.cells[master]["sequential"] else "reg"
                return (kind, inst, pin)
            return ("cell", inst, pin)
        if self.port_bits.get(net) == "input":
            return ("port", net, "")
        return ("undriven", net, "")

    def cone(self, nets, cut=None):
        cells = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, inst, pin = self.source(net)
            if cut and kind == "cell" and net in cut:
                leaves.add(("net", net, ""))
                continue
            if kind != "cell":
                leaves.add((kind, inst, pin))
                continue
            cells.add(inst)
            master, connections = self.insts[inst]
            for other, other_net in connections.items():
                if self.direction(master, other) == "input":
                    stack.append(other_net)
        return cells, leaves

    def endpoints(self):
        found = {}
        for name, (master, connections) in self.insts.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in connections.items():
                if self.direction(master, pin) == "input":
                    found[f"{name}/{pin}"] = net
        for bit, direction in self.port_bits.items():
            if direction == "output":
                found[bit] = bit
        return found


# Random simulation with leaves keyed by register, port and macro names
class Simulator:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.values = {}
        self.mask = (1 << WIDTH) - 1

    def leaf_value(self, leaf):
        kind, inst, pin = leaf
        if kind == "const":
            return self.mask if inst == "1" else 0
        return random.Random(f"{kind}:{inst}:{pin}").getrandbits(WIDTH)

    def value(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            kind, inst, pin = self.design.source(current)
            if kind != "cell":
                self.values[current] = self.leaf_value((kind, inst, pin))
                continue
            master, connections = self.design.insts[inst]
            inputs = {other: other_net for other, other_net in connections.items()
                      if self.design.direction(master, other) == "input"}
            if expanded:
                values = {other: self.values[other_net] for other, other_net in inputs.items()}
                self.values[current] = eval(self.functions[(master, pin)], {}, {"v": values}) & self.mask
                continue
            stack.append((current, True))
            stack.extend((other_net, False) for other_net in inputs.values() if other_net not in self.values)
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of Rev A's final layout")
    parser.add_argument("--tcl", required=True, help="graft data to write")
    parser.add_argument("--report", required=True, help="JSON report to write")
    parser.add_argument("--prefix", default="grant_eco")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = {}
    for master, library in cells.items():
        for pin, entry in library["pins"].items():
            if entry.get("direction") == "output" and "function" in entry and not library["sequential"]:
                functions[(master, pin)] = compile_function(entry["function"])

    designs = {"old": Design(args.old, cells), "new": Design(args.new, cells)}
    report = {"width": WIDTH}

    # Cones of the grant registers' D pins
    cones = {}
    for label, design in designs.items():
        registers = sorted(name for name in design.insts if GRANT.match(name))
        if len(registers) != 6:
            raise SystemExit(f"reva_cone: {label}: {len(registers)} grant registers, not 6: {registers}")
        roots = {name: design.insts[name][1]["D"] for name in registers}
        cone_cells, leaves = design.cone(roots.values())
        undriven = [leaf for leaf in leaves if leaf[0] == "undriven"]
        if undriven:
            raise SystemExit(f"reva_cone: {label}: undriven nets in the cone: {undriven[:5]}")
        masters = {}
        for inst in cone_cells:
            master = design.insts[inst][0]
            masters[master] = masters.get(master, 0) + 1
        cones[label] = (registers, roots, cone_cells, leaves)
        report[f"{label}_cone"] = {
            "registers": registers,
            "cells": len(cone_cells),
            "leaves": len(leaves),
            "leaf_kinds": {kind: sum(1 for leaf in leaves if leaf[0] == kind)
                           for kind in sorted({leaf[0] for leaf in leaves})},
            "masters": dict(sorted(masters.items())),
        }
    if cones["old"][0] != cones["new"][0]:
        raise SystemExit("reva_cone: the grant registers differ between the netlists")

    # Every register input, macro input and output port, compared
    simulators = {label: Simulator(design, functions) for label, design in designs.items()}
    ends = {label: design.endpoints() for label, design in designs.items()}
    missing = sorted(set(ends["old"]) ^ set(ends["new"]))
    differing = []
    for endpoint in sorted(set(ends["old"]) & set(ends["new"])):
        old = simulators["old"].value(ends["old"][endpoint])
        new = simulators["new"].value(ends["new"][endpoint])
        if old != new:
            differing.append(endpoint)
    report["endpoints_compared"] = len(set(ends["old"]) & set(ends["new"]))
    report["endpoints_in_one_netlist_only"] = missing
    report["endpoints_differing"] = differing
    grant_pins = {f"{name}/D" for name in cones["new"][0]}
    report["only_grant_cones_differ"] = not missing and set(differing) <= grant_pins
    print(f"reva_cone: old cone {report['old_cone']['cells']} cells, new cone {report['new_cone']['cells']} cells")
    print(f"reva_cone: {report['endpoints_compared']} endpoints compared on {WIDTH} random patterns, "
          f"{len(differing)} differ: {' '.join(differing)}")
    if missing:
        print(f"reva_cone: endpoints in one netlist only: {' '.join(missing[:10])}")

    # Nets of the layout by their function, so that the graft takes what
    # the layout already computes and adds only the cells that it lacks
    layout = Design(args.layout, cells)
    layout_simulator = Simulator(layout, functions)
    by_value = {}
    for net in list(layout.driver) + [bit for bit, kind in layout.port_bits.items() if kind == "input"]:
        value = layout_simulator.value(net)
        if value not in (0, layout_simulator.mask):
            by_value.setdefault(value, []).append(net)
    design = designs["new"]
    registers, roots, full_cells, full_leaves = cones["new"]
    simulator = simulators["new"]
    cut = {}
    for inst in full_cells:
        for pin, net in design.insts[inst][1].items():
            if design.direction(design.insts[inst][0], pin) == "output":
                value = simulator.value(net)
                matches = by_value.get(value)
                if matches:
                    cut[net] = (sorted(matches), False)
                elif by_value.get(value ^ simulator.mask):
                    cut[net] = (sorted(by_value[value ^ simulator.mask]), True)
    cone_cells, leaves = design.cone(roots.values(), cut)
    inverted = sorted(leaf[1] for leaf in leaves if leaf[0] == "net" and cut[leaf[1]][1])
    report["graft"] = {"cells": len(cone_cells) + len(inverted), "leaves": len(leaves),
                       "leaves_on_layout_nets": sum(1 for leaf in leaves if leaf[0] == "net"),
                       "inverters_on_layout_nets": len(inverted)}
    print(f"reva_cone: graft {len(cone_cells) + len(inverted)} cells, {len(leaves)} leaves, "
          f"{report['graft']['leaves_on_layout_nets']} of them on nets that the layout computes already, "
          f"{len(inverted)} of those inverted")

    # Graft data
    inner_nets = {}
    leaf_nets = {}
    new_cells = []
    connections = []
    for index, inst in enumerate(sorted(cone_cells)):
        master, pins = design.insts[inst]
        cell_name = f"{args.prefix}_{index}"
        new_cells.append((cell_name, master, inst))
        for pin, net in sorted(pins.items()):
            kind, source_inst, source_pin = design.source(net)
            if kind == "cell" and (net not in cut or cut[net][1]):
                net_name = inner_nets.setdefault(net, f"{args.prefix}_net_{len(inner_nets)}")
            else:
                net_name = leaf_nets.setdefault(net, f"{args.prefix}_leaf_{len(leaf_nets)}")
            connections.append((cell_name, pin, net_name))
    # A net whose complement the layout has gets an inverter of its own
    for net in inverted:
        cell_name = f"{args.prefix}_{len(new_cells)}"
        new_cells.append((cell_name, "sg13g2_inv_1", f"complement of {net}"))
        inner = inner_nets.setdefault(net, f"{args.prefix}_net_{len(inner_nets)}")
        source_name = f"{args.prefix}_leaf_{len(leaf_nets)}"
        leaf_nets[("complement", net)] = source_name
        connections.append((cell_name, "A", source_name))
        connections.append((cell_name, "Y", inner))
    leaf_list = []
    for net, net_name in sorted(leaf_nets.items(), key=lambda item: item[1]):
        if isinstance(net, tuple):
            net = net[1]
            kind = "cell"
        else:
            kind, source_inst, source_pin = design.source(net)
        if kind == "cell":
            leaf_list.append((net_name, "net", "{" + " ".join("{" + name + "}" for name in cut[net][0]) + "}", "-"))
        else:
            leaf_list.append((net_name, kind, "{" + source_inst + "}", source_pin or "-"))
    drives = []
    for register in registers:
        net = roots[register]
        net_name = inner_nets.get(net) or leaf_nets.get(net)
        if net_name is None:
            raise SystemExit(f"reva_cone: D of {register} is not in the cone")
        drives.append(("{" + register + "}", net_name))
    constants = [leaf for leaf in leaf_list if leaf[1] == "const"]
    if constants:
        raise SystemExit(f"reva_cone: constant leaves are not grafted: {constants}")

    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    if not report["only_grant_cones_differ"]:
        print("reva_cone: FAIL: endpoints outside the grant cones differ")
        sys.exit(1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by eco/reva_cone.py from {args.new}\n")
        handle.write("set graft_cells {\n" + "".join(
            f"  {{{name} {master} {{{origin}}}}}\n" for name, master, origin in new_cells) + "}\n")
        handle.write("set graft_nets {\n" + "".join(f"  {name}\n" for name in sorted(inner_nets.values())) + "}\n")
        handle.write("set graft_pins {\n" + "".join(f"  {{{c} {p} {n}}}\n" for c, p, n in connections) + "}\n")
        handle.write("set graft_leaves {\n" + "".join(f"  {{{' '.join(leaf)}}}\n" for leaf in leaf_list) + "}\n")
        handle.write("set graft_registers {\n" + "".join(f"  {{{r} {n}}}\n" for r, n in drives) + "}\n")
    print("reva_cone: only the grant registers' D pins differ")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
