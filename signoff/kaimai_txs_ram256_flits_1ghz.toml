include = ["signoff/kaimai_txs_ram256_flits_1ghz.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "eco/design_ram256_flits_1ghz.json"
patience = 3

# The sublink flit counters on the ram256 derivative, 1 GHz grade: the ECO on its routed
# database, judged against that database with every start cell in place.

# The ECO's stages extract layouts before the final one with the same run,
# with -D layout_def=PATH and --only parasitics. CI judges the ECO's placement
# on the placed start database with -D start_def=PATH.
[vars]
layout_def = "build/ram256/flow/flits_final/kaimai_txs.def"
start_def = "build/ram256/flow/final/kaimai_txs.def"

[files]
synth = "build/ram256/flits/synth/kaimai_txs.v"
def = "$layout_def"
gds = "build/ram256/flow/flits_final/kaimai_txs.gds"

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kaimai_txs_ram256_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_ram256_1ghz_shift.sdc"]

# ECO
[frozen]
start = "$start_def"
keep = ["placement", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# One layout serves both grades, so both configurations hold the same views.

[[rebuilt]]
committed = "views/ram256_flits/kaimai_txs.lef"
built = "build/ram256/flits/views/kaimai_txs.lef"

[[rebuilt]]
committed = "views/ram256_flits/kaimai_txs_*.lib"
built = "build/ram256/flits/views/kaimai_txs_*.lib"

[[rebuilt]]
committed = "views/ram256_flits/kaimai_txs_spares.txt"
built = "build/ram256/flits/views/kaimai_txs_spares.txt"
