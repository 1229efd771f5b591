include = ["signoff/kaimai_txs.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "design.json"
patience = 3

# The hold ECO has layouts before the final one extracted by the same run,
# with -D layout_def=PATH and --only parasitics.
[vars]
layout_def = "build/flow/final/kaimai_txs.def"

[files]
synth = "build/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/flow/final/kaimai_txs.gds"

# HAND-OFF VIEWS
# This configuration judges the layout of release 1.2, whose views are kept
# apart from those of the current release.

[[rebuilt]]
committed = "views/1.2/kaimai_txs.lef"
built = "build/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/1.2/kaimai_txs_*.lib"
built = "build/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/1.2/kaimai_txs_spares.txt"
built = "build/views/kaimai_txs_spares.txt"
