# CLOCK TREE
# LVT clock cells, because RVT would put core_clk's insertion over its limit.
# With BUFx4 allowed, the tree put it on long trunk wires at 70 ps a stage, and
# about 800 registers came 50 ps after the rest.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Port budgets follow the tree, so timing repair runs in the post-tree hook,
# which reads the constraints of both modes from these two files.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC  ?= $(REPO_ROOT)/constraints/kaimai_txs_1ghz.sdc
export SHIFT_SDC ?= $(REPO_ROOT)/constraints/kaimai_txs_1ghz_shift.sdc
# In ps, the library's time unit. Near the margin, the placement estimate
# flattered hold by up to 8.50 ps at the 99th percentile over every class,
# mode and corner of the restitched layout (run record 2026-12-23-margin1).
export HOLD_SLACK_MARGIN = 8.5

# In ps. The hold trim and the routed hold ECO judge each layout on
# sign-off's own parasitics, so the margin covers only the two timers'
# differences. The largest is the port budgets' reference register, which
# both pick at the mean clock arrival among registers whose early arrivals
# spread by up to 3.9 ps, 1.9 ps apart on the release 1.1 layout (run
# record 2026-12-23-holdcompare1).
export ECO_HOLD_MARGIN = 2.5

# ROUTING
# Hold is repaired only after the tree, where each buffer is tagged with its
# cause, so the repair after global routing is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/pre_global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
