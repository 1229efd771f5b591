include = ["signoff/kaimai_txs_ram256.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "design_ram256.json"
patience = 3

# The 850 MHz grade of the ram256 derivative, on its layout built under the
# 1 GHz constraints. The compact derivative's pins and outline, with the
# replay buffer in one 256x256 RAM, selected by a define in its design
# description, and its own netlist and constraints.

# The hold repair has layouts before the final one extracted by the same run,
# with -D layout_def=PATH and --only parasitics.
[vars]
layout_def = "build/ram256/flow/final/kaimai_txs.def"

[files]
synth = "build/ram256/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/ram256/flow/final/kaimai_txs.gds"

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kaimai_txs_ram256.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_ram256_shift.sdc"]

# HAND-OFF VIEWS
# One layout serves both grades, so both configurations hold the same views.

[[rebuilt]]
committed = "views/ram256/kaimai_txs.lef"
built = "build/ram256/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/ram256/kaimai_txs_*.lib"
built = "build/ram256/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/ram256/kaimai_txs_spares.txt"
built = "build/ram256/views/kaimai_txs_spares.txt"
