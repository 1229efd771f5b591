# HOLD REPAIR MARGIN
# Hold slack per endpoint of the final layout, in the view of each hold repair
# and on sign-off's parasitics, at the fast and typical corners and in both
# modes, one session each, and the report of how far each view flatters hold.
MARGIN_WORK     ?= $(LAYOUT_BUILD)/margin
MARGIN_ODB      ?= $(FLOW_RESULTS)/6_final.odb
MARGIN_SPEF_DIR ?= $(VIEWS)
MARGIN_JOBS     ?= 3
MARGIN_CORNERS   = fast typical
MARGIN_VIEWS     = placement extraction signoff
MARGIN_MODES     = func shift
MARGIN_REPORT   ?= $(MARGIN_WORK)/hold_margin.rst

MARGIN_HOME     = $(abspath $(MARGIN_WORK))
MARGIN_TABLES   = $(MARGIN_HOME)/tables
MARGIN_CASES    = $(MARGIN_HOME)/cases
MARGIN_LOGS     = $(MARGIN_HOME)/logs/asap7/kaimai_txs/$(FLOW_VARIANT)
MARGIN_SESSIONS = $(foreach corner,$(MARGIN_CORNERS),$(foreach view,$(MARGIN_VIEWS),\
	$(foreach mode,$(MARGIN_MODES),$(corner)_$(view)_$(mode))))
MARGIN_INPUTS   = $(MARGIN_ODB) $(addprefix $(MARGIN_SPEF_DIR)/kaimai_txs_,ff.spef tt.spef)

# $(call margin_session,CORNER,VIEW,MODE,TABLE,SPEF,LOG), all shell words. The
# session's verdict lines are shown from its log, and its status is kept.
margin_session = start=$$(date +%s); \
	MARGIN_CORNER=$(1) MARGIN_VIEW=$(2) MARGIN_MODE=$(3) MARGIN_TABLE=$(4) \
	  MARGIN_ODB=$(abspath $(MARGIN_ODB)) MARGIN_SPEF=$(5) \
	  $(call pnr_session,$(MARGIN_HOME),flow/measure_margin.tcl,$(6)) > /dev/null 2>&1; \
	result=$$?; \
	grep -h -E "^Hold margin \(.*\): " $(MARGIN_LOGS)/$(6).log 2>/dev/null | grep -v "^Error" \
	  || echo "Hold margin ($(2) $(1) $(3)): FAIL no verdict in $(6).log"; \
	echo "$(6): $$(( $$(date +%s) - start )) s, exit $$result"; \
	test $$result -eq 0

margin_spef = $(abspath $(MARGIN_SPEF_DIR))/kaimai_txs_$$([ $(1) = fast ] && echo ff || echo tt).spef

.PHONY: measure-margin measure-margin-bad

# Sessions run MARGIN_JOBS at a time, with four threads each.
measure-margin: $(MARGIN_INPUTS)
	$(flow_tools)
	@mkdir -p $(MARGIN_TABLES)
	@rm -f $(MARGIN_SESSIONS:%=$(MARGIN_TABLES)/%.txt)
	@status=0; running=0; \
	for session in $(MARGIN_SESSIONS); do \
	  set -- $$(echo $$session | tr _ ' '); \
	  ( $(call margin_session,$$1,$$2,$$3,$(MARGIN_TABLES)/$$session.txt,$(call margin_spef,$$1),margin_$$session) ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(MARGIN_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	test $$status -eq 0 || { echo "measure-margin: a session failed"; exit 1; }
	tclsh flow/margin_report.tcl $(MARGIN_REPORT) $(MARGIN_SESSIONS:%=$(MARGIN_TABLES)/%.txt)

# BAD INPUTS
# A sign-off SPEF with nets taken out must stop the signoff view with the
# measurement's own message, and a damaged table must stop the report. The
# same session and report on the intact inputs must pass first.
MARGIN_BAD_SPEF = $(MARGIN_CASES)/margin_bad_spef.spef

$(MARGIN_BAD_SPEF): $(MARGIN_SPEF_DIR)/kaimai_txs_ff.spef tests/cases/margin_bad_spef.sed
	mkdir -p $(@D)
	sed -f tests/cases/margin_bad_spef.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: the case changed nothing"; exit 1; }

measure-margin-bad: $(MARGIN_INPUTS) $(MARGIN_BAD_SPEF) tests/cases/margin_bad_table.sed
	$(flow_tools)
	@mkdir -p $(MARGIN_CASES)
	@rm -f $(MARGIN_CASES)/*.txt
	@$(call margin_session,fast,extraction,func,$(MARGIN_CASES)/intact_extraction.txt,,margin_intact_extraction) \
	  || { echo "FAIL: the extraction view did not pass on the intact database"; exit 1; }
	@$(call margin_session,fast,signoff,func,$(MARGIN_CASES)/intact_signoff.txt,$(call margin_spef,fast),margin_intact_signoff) \
	  || { echo "FAIL: the signoff view did not pass on the intact SPEF"; exit 1; }
	@if $(call margin_session,fast,signoff,func,$(MARGIN_CASES)/bad_spef.txt,$(MARGIN_BAD_SPEF),margin_bad_spef); then \
	  echo "FAIL margin_bad_spef: the measurement passed a SPEF with nets removed"; exit 1; \
	fi; \
	failure=$$(grep -h "^Hold margin (signoff fast func): FAIL .*without parasitics" $(MARGIN_LOGS)/margin_bad_spef.log | head -1); \
	test -n "$$failure" || { echo "FAIL margin_bad_spef: no failure of its own in the log"; exit 1; }; \
	test ! -e $(MARGIN_CASES)/bad_spef.txt || { echo "FAIL margin_bad_spef: a table was written"; exit 1; }; \
	echo "PASS margin_bad_spef: rejected: $$failure" | cut -c1-200
	@tclsh flow/margin_report.tcl $(MARGIN_CASES)/intact.rst $(MARGIN_CASES)/intact_extraction.txt \
	  $(MARGIN_CASES)/intact_signoff.txt > $(MARGIN_CASES)/intact_report.log 2>&1 \
	  || { tail -3 $(MARGIN_CASES)/intact_report.log; echo "FAIL: the report failed on intact tables"; exit 1; }
	@sed -f tests/cases/margin_bad_table.sed $(MARGIN_CASES)/intact_extraction.txt > $(MARGIN_CASES)/bad_table.txt
	@! cmp -s $(MARGIN_CASES)/intact_extraction.txt $(MARGIN_CASES)/bad_table.txt \
	  || { echo "FAIL margin_bad_table: the case changed nothing"; exit 1; }
	@if tclsh flow/margin_report.tcl $(MARGIN_CASES)/bad_table.rst $(MARGIN_CASES)/bad_table.txt \
	     $(MARGIN_CASES)/intact_signoff.txt > $(MARGIN_CASES)/bad_table.log 2>&1; then \
	  echo "FAIL margin_bad_table: the report passed a damaged table"; exit 1; \
	fi; \
	failure=$$(grep -h "^Hold margin report: FAIL" $(MARGIN_CASES)/bad_table.log | head -1); \
	test -n "$$failure" || { echo "FAIL margin_bad_table: no failure of its own"; exit 1; }; \
	echo "PASS margin_bad_table: rejected: $$failure" | cut -c1-200
