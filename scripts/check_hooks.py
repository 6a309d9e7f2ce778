#!/usr/bin/env python3
"""Checks that a txenc netlist or DEF holds the STATUS cells kept for Rev B."""

import argparse
import re
import sys
from collections import defaultdict

from layout_views import Report, read_def
from netlist_views import read_liberty, read_netlist

LINES = 4
FIFO_WORD = 38
FIFO_DEPTH = 8
HOOK = "u_regs.gen_hook[{line}].u_hook."
READ_DATA = "u_regs.creg_rd_data[{bit}]"
READ_ADDRESS = "u_regs.read_addr["
FIFO_ENTRY = re.compile(r"^u_apb\.u_fifo\.entry\[(\d+)\]")
TIE_LOW = "sg13g2_tielo"
READ_CELL = ("sg13g2_a21o_", {"A1", "A2"}, "B1")
CLEAR_CELL = ("sg13g2_nand2_", {"A", "B"})

report = Report()


def cell_views(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for name, cell in read_liberty(paths).items():
        pins = {pin: "input" for pin in cell["inputs"]}
        pins.update({pin: "output" for pin in cell["outputs"]})
        cells[name] = {"pins": pins, "state": cell["sequential"] or cell["gate"] or cell["stateful"]}
    return cells


def clean(name):
    return name.replace("\\", "").strip()


def read_def_instances(path):
    """Components and nets of a DEF as name -> (master, {pin: [nets]})."""
    design = read_def(path)
    pins = defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                pins[clean(inst)].setdefault(re.sub(r"\[\d+\]$", "", pin), []).append(clean(net))
    instances = {clean(name): (component[0], dict(pins.get(clean(name), {})))
                 for name, component in design["components"].items()}
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = cells.get(master, {}).get("pins", {})
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    elif directions.get(pin) == "input":
                        self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def holds_state(self, name):
        return self.cells.get(self.master(name), {"state": True})["state"]

    def inputs(self, name):
        directions = self.cells.get(self.master(name), {}).get("pins", {})
        return [net for pin, nets in self.instances[name][1].items()
                if directions.get(pin) == "input" for net in nets]

    def outputs(self, name):
        directions = self.cells.get(self.master(name), {}).get("pins", {})
        return [net for pin, nets in self.instances[name][1].items()
                if directions.get(pin) == "output" for net in nets]

    def sources(self, net):
        """Registers, macros and ports that reach a net through logic."""
        found, seen, todo = set(), set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                found.add("port " + current)
            elif self.holds_state(driver[0]):
                found.add(driver[0])
            else:
                todo.extend(self.inputs(driver[0]))
        return found

    def sinks(self, net):
        """Register pins that a net reaches through logic."""
        found, seen, todo = set(), set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if self.holds_state(name):
                    found.add((name, pin))
                else:
                    todo.extend(self.outputs(name))
        return found


def entry_bits(sources):
    """FIFO word bits among the sources of a cone."""
    bits = set()
    for source in sources:
        match = FIFO_ENTRY.match(source)
        if match:
            bits.add(int(match.group(1)) % FIFO_WORD)
    return bits


def check_line(netlist, line):
    bit = 4 + line
    prefix = HOOK.format(line=line)
    tie, read, clear = prefix + "u_tie", prefix + "u_read", prefix + "u_clear"
    for name in (tie, read, clear):
        if name not in netlist.instances:
            report(False, f"line{line}/cells", f"no instance {name}")
            return

    # Tie cell straight onto the read-mux cell
    tie_net = netlist.net(tie, "L_LO")
    tie_loads = netlist.loads.get(tie_net, []) if tie_net else []
    and_pins = [pin for name, pin in tie_loads if name == read and pin in READ_CELL[1]]
    report(netlist.master(tie).startswith(TIE_LOW) and len(tie_loads) == 1 and len(and_pins) == 1,
           f"line{line}/tie", f"{tie} ({netlist.master(tie)}) drives {sorted(tie_loads) or 'nothing'}")

    # Read-mux cell: select from the read address, into read data bit 4 + line
    ok = netlist.master(read).startswith(READ_CELL[0]) and len(and_pins) == 1
    detail = f"{read} ({netlist.master(read)})"
    if len(and_pins) != 1:
        detail += ", no tie-low cell alone on A1 or A2"
    if ok:
        select_pin = (READ_CELL[1] - set(and_pins)).pop()
        select_net = netlist.net(read, select_pin)
        select_sources = netlist.sources(select_net) if select_net else set()
        select_ok = bool(select_sources) and all(s.startswith(READ_ADDRESS) for s in select_sources)
        output_net = netlist.net(read, "X")
        sinks = netlist.sinks(output_net) if output_net else set()
        target = READ_DATA.format(bit=bit)
        reaches = any(name.startswith(target) and pin == "D" for name, pin in sinks)
        ok = select_ok and reaches
        detail += (f", select {select_pin} from {len(select_sources)} registers"
                   f"{'' if select_ok else ' not all of ' + READ_ADDRESS + '*] (' + ', '.join(sorted(select_sources)[:3]) + ')'}"
                   f", output {'reaches' if reaches else 'does not reach'} {target}")
    report(ok, f"line{line}/read", detail)

    # Clear decode: the STATUS write strobe and write data bit 4 + line
    ok = netlist.master(clear).startswith(CLEAR_CELL[0])
    detail = f"{clear} ({netlist.master(clear)})"
    roles = {}
    for pin in sorted(CLEAR_CELL[1]):
        net = netlist.net(clear, pin)
        bits = entry_bits(netlist.sources(net)) if net else set()
        if bits == {bit}:
            roles["data"] = pin
        elif bits and all(32 <= b < FIFO_WORD for b in bits) and {32, 33, 34, 37} <= bits:
            roles["strobe"] = pin
        detail += f", {pin} from FIFO bits {sorted(bits) or 'none'}"
    report(ok and len(roles) == 2, f"line{line}/clear",
           detail + ("" if len(roles) == 2 else ", wanted write data bit %d on one input and the address decode on the other" % bit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    args = parser.parse_args()

    cells = cell_views(args.liberty)
    if args.netlist:
        instances = read_netlist(args.netlist, read_liberty(args.liberty))[2]
    else:
        instances = read_def_instances(args.def_file)
    if not instances:
        print("check_hooks: FAIL (no instances read)")
        return 1
    netlist = Netlist(instances, cells)
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    if unknown:
        print(f"note: {len(unknown)} masters have no Liberty view and stop the cones, such as {unknown[0]}")

    for line in range(LINES):
        check_line(netlist, line)

    if report.failures:
        print(f"check_hooks: FAIL ({len(report.failures)} failed)")
        return 1
    print("check_hooks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
