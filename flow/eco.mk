# COUNTER CLEAR ECO
# Release 1.3 on the final database of release 1.2. The clear is built from
# spare cells (flow/eco_clear.tcl), only the nets that it touched are routed
# (flow/eco_route.tcl), and the result is finished like the base as the
# flow's eco variant. The checks of the ECO layout run with FLOW_VARIANT=eco.
ECO_RESULTS     = $(FLOW_WORK)/results/asap7/kaimai_txs/eco
ECO_SPARES_USED = $(ECO_RESULTS)/7_1_spares_used.txt
ECO_NETS        = $(ECO_RESULTS)/7_1_nets.txt
ECO_STAGE_SOURCES = $(addprefix flow/,eco_clear.tcl eco_route.tcl spare_plan.tcl via_pairs.tcl pre_global_route.tcl)

.PHONY: eco
ifeq ($(FLOW_VARIANT),base)
eco: $(BASE_RESULTS)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory FLOW_VARIANT=eco gds
else
eco: gds
endif

ifneq ($(FLOW_VARIANT),base)
$(FLOW_RESULTS)/7_2_route.odb: $(call stamps,$(BASE_RESULTS)/6_final.odb $(ECO_STAGE_SOURCES))
	$(flow_tools)
	mkdir -p $(@D)
	cp $(BASE_RESULTS)/3_3_spares.txt $(@D)/3_3_spares.txt
	$(call flow_script,flow/eco_clear.tcl,7_1_clear) ECO_BASE=$(BASE_RESULTS)/6_final.odb \
	  ECO_OUTPUT=7_1_clear.odb ECO_SPARES=$(notdir $(ECO_SPARES_USED)) ECO_NETS=$(notdir $(ECO_NETS))
	$(call flow_script,flow/eco_route.tcl,7_2_route) ECO_INPUT=7_1_clear.odb ECO_OUTPUT=7_2_route.odb \
	  ECO_NETS=$(notdir $(ECO_NETS))
	@grep -h -E "^(Counter clear|ECO route):" $(FLOW_LOGS)/7_1_clear.log $(FLOW_LOGS)/7_2_route.log

# FINISH
# The routed ECO database stands where the base's last routing stage leaves
# its own, so that the flow's final report and GDS merge take it as they are.
$(FLOW_RESULTS)/6_final.odb: $(call stamps,$(FLOW_RESULTS)/7_2_route.odb)
	$(flow_tools)
	cp $(FLOW_RESULTS)/7_2_route.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	$(call flow_stages,do-6_report)
endif
