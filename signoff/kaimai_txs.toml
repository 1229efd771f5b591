include = "signoff/kaimai_txs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kaimai_txs.v"
def = "build/flow/final/kaimai_txs.def"
gds = "build/flow/final/kaimai_txs.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kaimai_txs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# POWER

[power]
mode = "func"
workload = "test=workload"
