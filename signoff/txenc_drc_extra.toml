# The kit's extra DRC rules on the release layout of either revision, which
# whole sign-off runs leave out at this size. Run once a release, with
# --only drc and an --out of its own; -D layout=FOLDER names the final
# results of the revision (Rev A's by default).

include = "signoff/txenc.common.toml"
design = "design.json"

# The extra rules run flat, one thread to each part of the deck. On the
# release layouts at 3 jobs their latch-up part took 277 and 281 minutes, just
# inside the 300 that five times the tools' time-outs give
# (runs/release_1_0.rst), so this run gets six times, 360 minutes.
patience = 6

[vars]
layout = "build/txenc/flow_reva/results/ihp-sg13g2/txenc/reva"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
extra_rules = true
