"""LEF and DEF readers and the PASS/FAIL report shared by the layout checks."""

import re


class Report:
    def __init__(self):
        self.failures = []

    def __call__(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failures.append(item)


# LEF: size, class and pin directions of each macro
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


# DEF: statements end with ';'
def statements(path):
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                head = stripped.split()[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


# Components as (master, x, y, orient) in database units, None when unplaced
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "units": None}
    for section, text in statements(path):
        if section is None:
            words = text.split()
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", text)]
                design["die"] = numbers[:4]
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"][name] = (master, float(x), float(y), orient)
            else:
                name, master = text.split()[1:3]
                design["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][name] = {
                "layers": set(re.findall(r"\+ LAYER (\S+)", text)),
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)), float(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        elif section == "SPECIALNETS":
            name = text.split()[1]
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [^)]* \) ?)+)", text):
                coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
                if float(width) > 0 and len(coords) >= 2:
                    design["special"].append((name, layer, float(width), coords))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in text:
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                box = [float(value) for corner in corners[:2] for value in corner]
                design["blockages"].append(("SOFT" in text, "COMPONENT" in text, box))
    if design["units"] is None:
        raise ValueError(f"{path}: no UNITS statement")
    return design
