# The kit's extra DRC rules on the release layout of either revision, which
# whole sign-off runs leave out at this size. Run once a release, with
# --only drc and an --out of its own; -D layout=FOLDER names the final
# results of the revision (Rev A's by default).

include = "signoff/txenc.common.toml"
design = "design.json"

# The extra rules run flat on one thread. On Rev A's release layout they had
# not finished when a time-out stopped them after 180 minutes
# (runs/release_1_0.rst), so this run gets five times the tools' time-outs,
# 300 minutes, which still ends within a working day's run.
patience = 5

[vars]
layout = "build/txenc/flow/results/ihp-sg13g2/txenc/base"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
extra_rules = true
