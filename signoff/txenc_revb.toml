# Umnak-TXENC sign-off configuration for Rev B, the metal-only change of txenc

include = "signoff/txenc.common.toml"
design = "$copies/design.json"

# The patched copies of rtl/ and tb/ (make revb-rtl); another folder of such
# copies can be given with -D copies=FOLDER
[vars]
copies = "build/txenc/revb"

# Rev B's netlist, layout and GDS. The synthesized netlist is the patched RTL's
# (make revb-synth), the reference of the equivalence check.
[files]
synth = "build/txenc/revb/synth/txenc.v"
def = "build/txenc/flow_revb/results/ihp-sg13g2/txenc/revb/6_final.def"
gds = "build/txenc/flow_revb/results/ihp-sg13g2/txenc/revb/6_final.gds"

# Metal-only change of the Rev A layout
# The netlist and the logic differ from Rev A by design: spare cells are wired
# into the function. Nothing below Metal1 may change, so every cell keeps its
# place, the base layers and fill stay, and the ports, pins, outline and clock
# tree are those of Rev A.
[frozen]
start = "build/txenc/flow_reva/results/ihp-sg13g2/txenc/reva/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "Rev B keeps Cont and every layer below it as in Rev A and changes only the wiring of Metal1 and above, with spare cells that Rev A placed"

# Rev B's own targets: no line gap, so a symbol of four lines of 8,192 tones
# takes 4 x 4,096 cycles at two tones a cycle; and no cell added, removed,
# resized or moved

[[goal]]
figure = "bench_symbol_cycles"
max = 16384

[[goal]]
figure = "symbol_tone_slots_revb"
value = "bench_symbol_cycles * bench_tones_per_cycle"
max = 32768

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# DRC on a die of 13.4 mm2: the kit's main rules; the extra rules, which run
# on one core for over an hour at this size, are left to a release run
[decks]
extra_rules = false
