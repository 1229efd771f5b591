# LAYOUT SETTINGS: THE STANDARD BLOCK
# The specification's outline and arrangement (specification, section
# Floorplan), as built since release 1.3. The flow's
# scripts read these figures and find every object by query. Distances are
# in um from the core's lower left corner.

# Core width, height and margin. Width and height are whole numbers of sites
# and rows: 3,006 sites by 382 rows, die 166.644 x 107.46 um.
export LAYOUT_CORE = 162.324 103.14 2.16

# VC queues: two columns of two, pins east, with the columns' east halo on
# this line, a third of the core.
export LAYOUT_QUEUE_EAST = 54.108

# Replay pair: the west RAM's west edge (0.52 of the core), and the channel
# between the two RAMs, whose pins both face west.
export LAYOUT_REPLAY_WEST    = 84.40848
export LAYOUT_REPLAY_CHANNEL = 12.0

# Pins: every signal pin where the reference abstract has it. A move is an
# edge, a name pattern and a shift along the edge in um, the first match of
# the edge applying; east pins also follow the east edge.
export LAYOUT_PIN_REFERENCE = views/1.3/kaimai_txs.lef
export LAYOUT_PIN_MOVES     =

# Placement density that the global placer aims at.
export PLACE_DENSITY = 0.62

# Grid: pitch of the M5 straps over each VC queue.
export LAYOUT_QUEUE_STRAP_PITCH = 1.08

# Own checks: the band of core utilization after placement (52% at the start,
# placement repair adds a few points) and the routed ceiling, which keeps room
# for the rows that a routed ECO needs.
export LAYOUT_PLACED_BAND    = 49.0 57.0
export LAYOUT_ROUTED_CEILING = 65.0
