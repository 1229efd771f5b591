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
