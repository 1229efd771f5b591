# The router runs the open flow's make stages and the project's own Tcl, with
# laypnr standing in for openroad. Pictures come from openroad itself, because
# laypnr draws none.
PNR_EXE     = /usr/local/bin/laypnr
PICTURE_EXE = $(shell command -v openroad)
# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and the
# stock arguments are replaced whole, so they are repeated here. The buffer list
# is the flow's own and is expanded by the flow's make.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew 25
PNR_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_VARS) 'CTS_ARGS=$(PNR_CTS_ARGS)'

flow_stages = mkdir -p $(FLOW_RESULTS) \
	&& cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
	&& cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc \
	&& $(PNR_MAKE) OPENROAD_EXE=$(PNR_EXE) $(1)

flow_script = $(PNR_MAKE) OPENROAD_EXE=$(PNR_EXE) run \
	RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

flow_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) \
	$(PNR_MAKE) OPENROAD_EXE=$(PICTURE_EXE) run \
	RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_10_picture

# The equivalence check proves the placed, scan-stitched netlist in CI, and the
# final routed netlist, whose chains were stitched again after the tree, in the
# sign-off run.
ifneq ($(origin EQCHECK_NETLIST),command line)
EQCHECK_NETLIST = $(FLOW_PLACED_NETLIST)
equivalence: place-netlist
endif

.PHONY: equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v EQCHECK_DIR=$(LAYOUT_BUILD)/eqcheck_final

# Hand-off views are written by the router in sessions of their own, with their
# logs under the views folder, so that the flow's folders stay untouched.
views_script = $(PNR_MAKE) WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) \
	OPENROAD_EXE=$(PNR_EXE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=$(1)

# A router session of its own, with the flow's settings in its environment and
# its logs under the given work folder: $(call pnr_session,WORK,SCRIPT,LOG).
pnr_session = $(PNR_MAKE) WORK_HOME=$(1) NUM_CORES=4 OPENROAD_EXE=$(PNR_EXE) run \
	RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)
