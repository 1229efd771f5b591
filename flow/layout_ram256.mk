# LAYOUT SETTINGS: THE RAM256 DERIVATIVE
# The compact derivative's outline and pins with the replay buffer in one
# 256x256 RAM (specification, section Ram256 derivative, where each figure
# below is derived). Distances are in um from the core's lower left corner.

# Core width, height and margin: the compact derivative's.
export LAYOUT_CORE = 140.4 103.14 2.16

# VC queues: as in the compact derivative.
export LAYOUT_QUEUE_EAST = 38.72

# Replay RAM: east of the compact west RAM's place by 1.296 um (three steps
# of 0.432 um, on both the site and the M5 track grid), so that the core M5
# straps stand nearer the first rows beside both RAM edges, and moved by whole
# sites until its pin edge lies midway between two M5 tracks, as the queues'
# does, because its pins have their pitch. The pin band is twice the pair's
# 6 um, which keeps the M5 tracks per pin of the 256x128.
export LAYOUT_REPLAY_WEST         = 70.3
export LAYOUT_REPLAY_CLEAR_TRACKS = 1
export LAYOUT_REPLAY_PIN_BAND     = 12

# Pins: exactly those of the compact derivative's abstract.
export LAYOUT_PIN_REFERENCE = views/compact/kaimai_txs.lef
export LAYOUT_PIN_MOVES     =

# Placement density that the global placer aims at.
export PLACE_DENSITY = 0.62

# Grid: pitch of the M5 straps over each VC queue.
export LAYOUT_QUEUE_STRAP_PITCH = 1.08

# Own checks: the band of core utilization after placement, 3 points under
# and 5 over the 60.2% start, and the routed ceiling: macros, taps and the
# rows outside macros and halos at the placement density.
export LAYOUT_PLACED_BAND    = 57.2 65.2
export LAYOUT_ROUTED_CEILING = 68.0

# Spares: samples of the plan on every fourth row by height.
export LAYOUT_SPARE_SAMPLING = rows
