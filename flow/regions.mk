# REGION REPORT
# Cell area by function and by vertical band of the core, and the signal nets
# that cross the replay pair on M6, for one database of the layout. The placed
# database is read unless REGION_DB names another, and REGION_RESULTS reads it
# from the results of another build.
REGION_DB      ?= 3_place.odb
REGION_RESULTS ?= $(FLOW_RESULTS)
REGION_LOG      = 8_regions

.PHONY: region-report

region-report:
	$(flow_tools)
	@rm -f $(FLOW_LOGS)/$(REGION_LOG).log
	@status=0; \
	$(call flow_script,flow/region_report.tcl,$(REGION_LOG)) REGION_DB=$(REGION_DB) \
	  REGION_RESULTS=$(abspath $(REGION_RESULTS)) REGION_REPORT=$(abspath $(FLOW_REPORTS))/8_regions.rpt \
	  > /dev/null 2>&1 || status=1; \
	grep -h "^Region report:" $(FLOW_LOGS)/$(REGION_LOG).log || status=1; \
	exit $$status

# GUIDE DENSITY
# Demand of the first global route on M4 to M7 over the replay RAMs and their
# pin bands, against the free tracks.
GUIDE_HALO = 2
GUIDE_BAND = $(if $(RAM256),12,6)

.PHONY: guide-density
guide-density:
	$(PYTHON) flow/guide_density.py $(FLOW_RESULTS)/5_1_route.guide $(FLOW_RESULTS)/3_place.def \
	  $(FLOW_HOME)/platforms/asap7/lef/$(REPLAY_MACRO).lef $(GUIDE_HALO) $(GUIDE_BAND)
