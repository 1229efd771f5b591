# ECO STAGE
# Each new clock gate drives its 16 flops straight from a leaf of the tree,
# where the synthesized x1 gate gave them 141 ps of clock slew at TT.
FLITS_GATE_MASTER   = ICGx8DC_ASAP7_75t_L
# The new logic goes in as SLVT. The counters' increment is a ripple of
# about 16 gates, which sign-off's extraction timed 12 ps from missing at SS
# and 1 GHz in LVT and RVT, so that it would have become the layout's worst
# path. SLVT cells have the footprints of the others.
FLITS_LOGIC_FLAVOUR = SL
# The gates hang on the nearest core_clk leaf net. In the standard block the
# leaves by the bank arrive late, and a gate there put the counters 80.4 ps
# after the earliest register at SS, over the 80 ps limit, so its gates take
# the net that feeds the leaf buffer (run 2026-12-25-signoff21).
FLITS_CLOCK_LEVEL   = $(if $(filter standard,$(LAYOUT)),trunk,leaf)
