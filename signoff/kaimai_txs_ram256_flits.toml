include = ["signoff/kaimai_txs_ram256_flits.limits.toml", "signoff/kaimai_txs.common.toml"]
design = "eco/design_ram256_flits.json"
patience = 3

# The sublink flit counters on the ram256 derivative, 850 MHz grade: the ECO on its routed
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
sdc = ["constraints/kaimai_txs_ram256.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaimai_txs_ram256_shift.sdc"]

# ECO
[frozen]
start = "$start_def"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  "rebuffer1428",
  "rebuffer1429",
  "rebuffer1432",
  "rebuffer1433",
  "u_apb_regs._0583_",
  "u_apb_regs._0586_",
  "u_apb_regs._0587_",
  "u_apb_regs._0588_",
  "u_apb_regs._0589_",
  "u_apb_regs._0590_",
  "u_apb_regs._0591_",
  "u_apb_regs._0592_",
  "u_apb_regs._0593_",
  "u_apb_regs._0594_",
  "u_apb_regs._0595_",
  "u_apb_regs._0596_",
  "u_apb_regs._0598_",
  "u_apb_regs._0599_",
  "u_apb_regs._0604_",
  "u_apb_regs._0605_",
  "u_apb_regs._0606_",
  "u_apb_regs._0607_",
  "u_apb_regs._0608_",
  "u_apb_regs._0609_",
  "u_apb_regs._0612_",
  "u_apb_regs._0613_",
  "u_apb_regs._0614_",
  "u_apb_regs._0616_",
  "u_apb_regs._0618_",
  "u_apb_regs._0619_",
  "u_apb_regs._0620_",
  "u_apb_regs._0621_",
  "u_apb_regs._0622_",
  "u_apb_regs._0623_",
  "u_apb_regs._0624_",
  "u_apb_regs._0625_",
  "u_apb_regs._0626_",
  "u_apb_regs._0627_",
  "u_apb_regs._0628_",
  "u_apb_regs._0629_",
  "u_apb_regs._0630_",
  "u_apb_regs._0631_",
  "u_apb_regs._0632_",
  "u_apb_regs._0633_",
  "u_apb_regs._0634_",
  "u_apb_regs._0636_",
  "u_apb_regs._0637_",
  "u_apb_regs._0638_",
  "u_apb_regs._0640_",
  "u_apb_regs._0641_",
  "u_apb_regs._0642_",
  "u_apb_regs._0643_",
  "u_apb_regs._0644_",
  "u_apb_regs._0645_",
  "u_apb_regs._0646_",
  "u_apb_regs._0647_",
  "u_apb_regs._0648_",
  "u_apb_regs._0649_",
  "u_apb_regs._0650_",
  "u_apb_regs._0651_",
  "u_apb_regs._0652_",
  "u_apb_regs._0653_",
  "u_apb_regs._0654_",
  "u_apb_regs._0655_",
  "u_apb_regs._0656_",
  "u_apb_regs._0657_",
  "u_apb_regs._0658_",
  "u_apb_regs._0659_",
  "u_apb_regs._0660_",
  "u_apb_regs._0661_",
  "u_apb_regs._0662_",
  "u_apb_regs._0663_",
  "u_apb_regs._0664_",
  "u_apb_regs._0665_",
  "u_apb_regs._0666_",
  "u_apb_regs._0667_",
  "u_apb_regs._0668_",
  "u_apb_regs._0669_",
  "u_apb_regs._0670_",
  "u_apb_regs._0671_",
  "u_apb_regs._0672_",
  "u_apb_regs._0673_",
  "u_apb_regs._0674_",
  "u_apb_regs._0675_",
  "u_apb_regs._0676_",
  "u_apb_regs._0677_",
  "u_apb_regs._0678_",
  "u_apb_regs._0679_",
  "u_apb_regs._0680_",
  "u_apb_regs._0681_",
  "u_apb_regs._0682_",
  "u_apb_regs._0683_",
  "u_apb_regs._0684_",
  "u_apb_regs._0685_",
  "u_apb_regs._0686_",
  "u_apb_regs._0687_",
  "u_apb_regs._0688_",
  "u_apb_regs._0689_",
  "u_apb_regs._0690_",
  "u_apb_regs._0691_",
  "u_apb_regs._0692_",
  "u_apb_regs._0693_",
  "u_apb_regs._0694_",
  "u_apb_regs._0695_",
  "u_apb_regs._0696_",
  "u_apb_regs._0697_",
  "u_apb_regs._0698_",
  "u_apb_regs._0699_",
  "u_apb_regs._0700_",
  "u_apb_regs._0701_",
  "u_apb_regs._0702_",
  "u_apb_regs._0703_",
  "u_apb_regs._0704_",
  "u_apb_regs._0705_",
  "u_apb_regs._0706_",
  "u_apb_regs._0707_",
  "u_apb_regs._0708_",
  "u_apb_regs._0709_",
  "u_apb_regs._0710_",
  "u_apb_regs._0711_",
  "u_apb_regs._0712_",
  "u_apb_regs._0713_",
  "u_apb_regs._0714_",
  "u_apb_regs._0715_",
  "u_apb_regs._0716_",
  "u_apb_regs._0717_",
  "u_apb_regs._0718_",
  "u_apb_regs._0719_",
  "u_apb_regs._0720_",
  "u_apb_regs._0721_",
  "u_apb_regs._0722_",
  "u_apb_regs._0723_",
  "u_apb_regs._0724_",
  "u_apb_regs._0725_",
  "u_apb_regs._0726_",
  "u_apb_regs._0727_",
  "u_apb_regs._0728_",
  "u_apb_regs._0729_",
  "u_apb_regs._0730_",
  "u_apb_regs._0731_",
  "u_apb_regs._0732_",
  "u_apb_regs._0733_",
  "u_apb_regs._0734_",
  "u_apb_regs._0735_",
  "u_apb_regs._0736_",
  "u_apb_regs._0737_",
  "u_apb_regs._0738_",
  "u_apb_regs._0739_",
  "u_apb_regs._0740_",
  "u_apb_regs._0741_",
  "u_apb_regs._0742_",
  "u_apb_regs._1008_",
  "u_apb_regs._1009_",
  "u_apb_regs._1010_",
  "u_apb_regs.u_regfile_gate._02_",
]
reason = "gates and buffers of the old cones of the read data, error flag and bank clock gate enable, which drive nothing once the changed registers take their new cones"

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

# GOALS OF THE ECO
# From the size estimate of the specification (section Sublink flit
# counters): the copy of 663 to 670 cells, a lockup, and repair and hold
# cells up to about a fifth of the copy; the dead gates of the old cones;
# no start cell moved or resized.
[[goal]]
figure = "cells_added"
min = 663
max = 800

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8000
