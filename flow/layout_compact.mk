# LAYOUT SETTINGS: THE COMPACT DERIVATIVE
# The same design in an outline of the standard block's height and about 13%
# less area (specification, section Compact derivative, where each figure
# below is derived). The flow's scripts read these figures and find every
# object by query. Distances are in um from the core's lower left corner.

# Core width, height and margin: 2,600 sites by 382 rows, die 144.72 x
# 107.46 um (15,551.6 um2).
export LAYOUT_CORE = 140.4 103.14 2.16

# VC queues: as in the standard block, two columns of two with pins east and a
# 10 um channel, 30.72 um with halos, after an ingress strip of 8 um.
export LAYOUT_QUEUE_EAST = 38.72

# Replay pair: after a scheduler and stamp column of 28 um, both RAMs' pins
# facing west with a 12 um channel for the east RAM's pins, as in the
# standard block; the egress slabs get the 24.2 um east of the pair.
export LAYOUT_REPLAY_WEST    = 68.72
export LAYOUT_REPLAY_CHANNEL = 12.0

# Pins: from the same reference as the standard block. West pins stay, east
# pins follow the east edge, core_clk stays at the northwest corner, the rest
# of the north edge (APB) moves 40.032 um west (417 M5 tracks) over the APB
# registers above the VC queues, and the south edge (receive return and
# scan) stays over the scheduler column.
export LAYOUT_PIN_REFERENCE = views/1.3/kaimai_txs.lef
export LAYOUT_PIN_MOVES     = north core_clk 0 north * -40.032

# Placement density that the global placer aims at.
export PLACE_DENSITY = 0.62

# Grid: pitch of the M5 straps over each VC queue, and of the core's M5
# straps. At 5.4 um the core straps left the row just above a VC queue's halo
# fed from afar, and the clock buffer of that queue dropped 5.8 mV (0.83%) in
# release 1.8's first layout. At 2.7 um it is 0.40% at 1 GHz.
export LAYOUT_QUEUE_STRAP_PITCH = 1.08
export LAYOUT_CORE_M5_PITCH = 2.7

# Own checks: the band of core utilization after placement, 3 points under
# and 5 over the 60.3% start as in the standard block, and the routed ceiling:
# macros, taps and the rows outside macros and halos at the placement density.
export LAYOUT_PLACED_BAND    = 57.3 65.3
export LAYOUT_ROUTED_CEILING = 66.5
