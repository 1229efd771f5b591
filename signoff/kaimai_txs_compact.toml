include = ["signoff/kaimai_txs_compact.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "design.json"
patience = 3

# The 850 MHz grade of the compact derivative, on its layout built under the 1 GHz
# constraints.
# The same design files, constraints and settings as the standard block; only
# the layout and its hand-off views differ.

# The hold repair has layouts before the final one extracted by the same run,
# with -D layout_def=PATH and --only parasitics.
[vars]
layout_def = "build/compact/flow/final/kaimai_txs.def"

[files]
synth = "build/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/compact/flow/final/kaimai_txs.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kaimai_txs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_shift.sdc"]

# HAND-OFF VIEWS
# One layout serves both grades, so both configurations hold the same views.

[[rebuilt]]
committed = "views/compact/kaimai_txs.lef"
built = "build/compact/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/compact/kaimai_txs_*.lib"
built = "build/compact/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/compact/kaimai_txs_spares.txt"
built = "build/compact/views/kaimai_txs_spares.txt"
