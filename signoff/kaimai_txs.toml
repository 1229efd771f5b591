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

# PORTS
# The driver and load that the SDC sets on every port, and the shift mode's
# budget against shift_clk, which the specification leaves to the project.

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
