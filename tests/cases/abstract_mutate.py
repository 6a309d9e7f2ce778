#!/usr/bin/env python3
"""Bad abstracts for the views' read-back, each made from a good LEF."""
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()

# Outline one row taller than the die
size = re.sub(r"SIZE (\S+) BY (\S+) ;",
              lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 3.78:.2f} ;", text, count=1)

# One signal pin left out
pins = re.findall(r"\n  PIN (\S+)\n.*?\n  END \1", text, flags=re.S)
signal = next(name for name in pins if name not in ("VDD", "VSS"))
dropped = re.sub(rf"\n  PIN {re.escape(signal)}\n.*?\n  END {re.escape(signal)}", "", text,
                 count=1, flags=re.S)

# One signal pin shifted by one track along its edge
def shift(match):
    block = match.group(0)
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                  lambda r: "RECT  {:.2f} {} {:.2f} {} ;".format(float(r.group(1)) + 0.48, r.group(2),
                                                              float(r.group(3)) + 0.48, r.group(4)),
                  block, count=1)
moved = re.sub(rf"\n  PIN {re.escape(signal)}\n.*?\n  END {re.escape(signal)}", shift, text,
               count=1, flags=re.S)

# VDD on Metal5 in place of TopMetal1
supply = re.sub(r"(\n  PIN VDD\n.*?LAYER )TopMetal1", r"\1Metal5", text, count=1, flags=re.S)

for name, body in (("size", size), ("dropped", dropped), ("moved", moved), ("supply", supply)):
    assert body != text, name
    with open(f"{folder}/abstract_{name}.lef", "w") as out:
        out.write(body)
print(f"abstract cases: size, dropped and moved ({signal}), supply written to {folder}")
