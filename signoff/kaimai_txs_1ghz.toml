include = ["signoff/kaimai_txs_1ghz.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "design_1ghz.json"
patience = 3

# The 1 GHz grade, under whose constraints the layout is built.

# The hold repair has layouts before the final one extracted by the same run,
# with -D layout_def=PATH and --only parasitics.
[vars]
layout_def = "build/flow/final/kaimai_txs.def"

[files]
synth = "build/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/flow/final/kaimai_txs.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kaimai_txs_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_1ghz_shift.sdc"]

# HAND-OFF VIEWS
# One layout serves both grades, so both configurations hold the same views.

[[rebuilt]]
committed = "views/kaimai_txs.lef"
built = "build/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/kaimai_txs_*.lib"
built = "build/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/kaimai_txs_spares.txt"
built = "build/views/kaimai_txs_spares.txt"
