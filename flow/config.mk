# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = kaimai_txs
export DESIGN_NICKNAME  = kaimai_txs

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_ROOT    := $(abspath $(FLOW_SCRIPTS)/..)

export SYNTH_NETLIST_FILES ?= $(REPO_ROOT)/build/synth/kaimai_txs.v
export SDC_FILE            ?= $(REPO_ROOT)/constraints/kaimai_txs_1ghz.sdc

export NUM_CORES = 8
export OR_SEED   = 7

# LAYOUT
# Outline, macro arrangement, pin plan, grid, placement density and the bands
# of the own checks, from the settings file of the layout in hand.
export LAYOUT ?= standard
include $(FLOW_SCRIPTS)/layout_$(LAYOUT).mk

# LIBRARIES
# LVT is named first, so flops, clock buffers, taps and fillers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The replay RAM's master comes from the build, which knows the design.
export LAYOUT_REPLAY_MACRO ?= fakeram_256x128
export LAYOUT_REPLAY_COUNT ?= 2
MACRO_NAMES = fakeregfile_128x64 $(LAYOUT_REPLAY_MACRO)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list without override, so ours is marked override.
# DFFHQx4 has no scan twin, and scan and clock-gate cells stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The register file has no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER     = M1
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# CLOCK TREE, ROUTING AND FINISH
# Kept in a file of their own, so that a change there leaves the placement be.
include $(FLOW_SCRIPTS)/route_config.mk
