# HAND-OFF VIEWS
# Abstract, netlist, timing models and parasitics of the final layout, and the
# constraints of both modes. Each corner is written in a session of its own.
# They depend on the final database, so while a rebuild of the flow is under
# way this target would start the same stages a second time: run it after.
VIEWS         = $(BUILD)/views
VIEWS_WORK    = $(abspath $(VIEWS))/work
VIEWS_CORNERS = ss tt ff
VIEWS_THREADS = 4
VIEWS_SOURCES = $(FLOW_RESULTS)/6_final.odb flow/views.tcl $(VIEWS_WORK)/kaimai_txs_model.sdc

.PHONY: views
views: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/kaimai_txs.lef $(VIEWS)/kaimai_txs.v \
	$(VIEWS_CORNERS:%=$(VIEWS)/kaimai_txs_%.lib) $(VIEWS_CORNERS:%=$(VIEWS)/kaimai_txs_%.spef) \
	$(VIEWS)/kaimai_txs.sdc $(VIEWS)/kaimai_txs_shift.sdc

# The timing models are written without the driving cells of the inputs, which
# would otherwise be counted into every arc, the clock ports' included.
$(VIEWS_WORK)/kaimai_txs_model.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@: a driving cell is left"; rm $@; exit 1; }

$(VIEWS)/kaimai_txs_ss.lib $(VIEWS)/kaimai_txs_ss.spef $(VIEWS)/kaimai_txs.lef $(VIEWS)/kaimai_txs.v &: \
		$(VIEWS_SOURCES)
	$(flow_tools)
	VIEWS_CORNER=ss VIEWS_DB=$(abspath $<) VIEWS_SDC=$(VIEWS_WORK)/kaimai_txs_model.sdc \
	  VIEWS_LIB=$(abspath $(VIEWS))/kaimai_txs_ss.lib VIEWS_SPEF=$(abspath $(VIEWS))/kaimai_txs_ss.spef \
	  VIEWS_LEF=$(abspath $(VIEWS))/kaimai_txs.lef VIEWS_NETLIST=$(abspath $(VIEWS))/kaimai_txs.v \
	  $(call views_script,views_ss)

$(VIEWS)/kaimai_txs_%.lib $(VIEWS)/kaimai_txs_%.spef: $(VIEWS_SOURCES)
	$(flow_tools)
	VIEWS_CORNER=$* VIEWS_DB=$(abspath $<) VIEWS_SDC=$(VIEWS_WORK)/kaimai_txs_model.sdc \
	  VIEWS_LIB=$(abspath $(VIEWS))/kaimai_txs_$*.lib VIEWS_SPEF=$(abspath $(VIEWS))/kaimai_txs_$*.spef \
	  $(call views_script,views_$*)
