include = ["signoff/kaimai_txs.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "eco/design.json"
patience = 3

# Release 1.3: the counter clear, made from spare cells and new wiring on the
# routed database of release 1.2.
[vars]
layout_def = "build/flow/eco_final/kaimai_txs.def"

[files]
synth = "build/eco/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/flow/eco_final/kaimai_txs.gds"

[frozen]
start = "build/flow/final/kaimai_txs.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/kaimai_txs.lef"
built = "build/eco/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/kaimai_txs_*.lib"
built = "build/eco/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/kaimai_txs_spares.txt"
built = "build/eco/views/kaimai_txs_spares.txt"
