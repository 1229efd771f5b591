# HAND-OFF CONSTRAINTS
# The project's constraints source the sign-off helper for the mean clock
# arrival, which a top does not have. The hand-off copies name the register
# clock pin that has that arrival, found on the final database.
HANDOFF         = $(VIEWS)
HANDOFF_WORK    = $(abspath $(HANDOFF))/handoff
HANDOFF_DB      = $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS = ss tt ff
HANDOFF_SOURCES = $(HANDOFF_DB) $(VIEWS_SPEF) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/handoff_arrival.tcl

handoff_project = $(if $(filter shift,$(1)),$(FLOW_SHIFT_SDC),$(FLOW_SDC))
handoff_db_id   = $$(md5sum $(HANDOFF_DB) | cut -c1-12)

# One session for each mode and corner, as mode/corner.arrival.
$(HANDOFF_WORK)/%.arrival: $(HANDOFF_SOURCES)
	$(flow_tools)
	mkdir -p $(@D)
	HANDOFF_MODE=$(*D) HANDOFF_CORNER=$(*F) HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
	  HANDOFF_SPEF=$(abspath $(VIEWS))/kaimai_txs_$(*F).spef HANDOFF_PROJECT_SDC=$(abspath $(call handoff_project,$(*D))) \
	  HANDOFF_RECORD=$@ HANDOFF_WRITTEN=$(@D)/project.sdc \
	  $(call pnr_session,$(HANDOFF_WORK),flow/handoff_arrival.tcl,handoff_$(*D)_$(*F))

# $(call handoff_sdc,MODE,RECORD FOLDER,OUTPUT,LOG)
handoff_sdc = HANDOFF_MODE=$(1) HANDOFF_PROJECT_SDC=$(abspath $(call handoff_project,$(1))) \
	  HANDOFF_PROJECT_NAME=$(call handoff_project,$(1)) \
	  HANDOFF_RECORDS="$(HANDOFF_CORNERS:%=$(2)/%.arrival)" \
	  HANDOFF_WRITTEN=$(2)/project.sdc HANDOFF_OUTPUT=$(3) \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DB_ID=$(handoff_db_id) \
	  $(call pnr_session,$(HANDOFF_WORK),flow/handoff_sdc.tcl,$(4))

$(HANDOFF)/kaimai_txs.sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/func/%.arrival) flow/handoff_sdc.tcl
	$(flow_tools)
	$(call handoff_sdc,func,$(HANDOFF_WORK)/func,$(abspath $@),handoff_func_sdc)

$(HANDOFF)/kaimai_txs_shift.sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/shift/%.arrival) flow/handoff_sdc.tcl
	$(flow_tools)
	$(call handoff_sdc,shift,$(HANDOFF_WORK)/shift,$(abspath $@),handoff_shift_sdc)

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(HANDOFF)/kaimai_txs.sdc $(HANDOFF)/kaimai_txs_shift.sdc

views: handoff-sdc

# The build of the func constraints must stop when the project's constraints,
# as the timer holds them, differ from the hand-off copy (a written case), or
# when no pin is near the mean at every corner (a record case, on TT).
HANDOFF_BUILD_CASES = $(sort $(wildcard tests/cases/handoff_bad_written_*.sed tests/cases/handoff_bad_record_*.sed))

handoff-sdc-bad: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/func/%.arrival) flow/handoff_sdc.tcl
	$(flow_tools)
	@test -n "$(HANDOFF_BUILD_CASES)" || { echo "no bad hand-off build cases"; exit 1; }
	@for case in $(HANDOFF_BUILD_CASES); do \
	  name=$$(basename $$case .sed); \
	  folder=$(HANDOFF_WORK)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/func/%.arrival) $(HANDOFF_WORK)/func/project.sdc $$folder; \
	  target=$$folder/project.sdc; \
	  if [[ $$name == handoff_bad_record_* ]]; then target=$$folder/tt.arrival; fi; \
	  sed -i.good -f $$case $$target; \
	  if cmp -s $$target $$target.good; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(call handoff_sdc,func,$$folder,$$folder/kaimai_txs.sdc,$$name) > /dev/null 2>&1; then \
	    echo "FAIL $$name: the build passed a bad input"; exit 1; \
	  fi; \
	  test ! -e $$folder/kaimai_txs.sdc || { echo "FAIL $$name: the build wrote its output"; exit 1; }; \
	  grep -h -m 1 "^Hand-off constraints (func): FAIL" $(HANDOFF_LOGS)/$$name.log \
	    || { echo "FAIL $$name: the build did not stop on its check"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done

# CONSTRAINTS CHECK
# Each hand-off SDC is read at each corner in a session that has only the
# hand-off netlist, its parasitics and the libraries.
HANDOFF_LOGS    = $(HANDOFF_WORK)/logs/asap7/kaimai_txs/$(FLOW_VARIANT)
HANDOFF_VERDICT = ^Hand-off SDC check .*: (PASS|FAIL)
HANDOFF_VIEWS   = $(VIEWS)/kaimai_txs.v $(HANDOFF_CORNERS:%=$(VIEWS)/kaimai_txs_%.spef)

handoff_check = HANDOFF_CHECK_SDC=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(abspath $(VIEWS))/kaimai_txs.v \
	HANDOFF_SPEF=$(abspath $(VIEWS))/kaimai_txs_$(2).spef HANDOFF_REPORT=$(HANDOFF_WORK)/reports/$(3).rpt \
	$(call pnr_session,$(HANDOFF_WORK),flow/check_handoff_sdc.tcl,$(3))

.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc: $(HANDOFF)/kaimai_txs.sdc $(HANDOFF)/kaimai_txs_shift.sdc $(HANDOFF_VIEWS)
	$(flow_tools)
	@mkdir -p $(HANDOFF_WORK)/reports
	@status=0; \
	for sdc in kaimai_txs kaimai_txs_shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check,$(abspath $(HANDOFF))/$$sdc.sdc,$$corner,check_$${sdc}_$$corner) \
	      > /dev/null 2>&1 || status=1; \
	    grep -h "^Hand-off SDC check" $(HANDOFF_LOGS)/check_$${sdc}_$$corner.log; \
	    grep -q -E "$(HANDOFF_VERDICT)" $(HANDOFF_LOGS)/check_$${sdc}_$$corner.log \
	      || { echo "$$sdc.sdc ($$corner): no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Each bad case is a sed script for a copy of one hand-off SDC, or lines added
# to its end (shift cases name the shift mode). Every one must fail at SS.
HANDOFF_BAD_CASES = $(sort $(wildcard tests/cases/handoff_bad_func_* tests/cases/handoff_bad_shift_*))

check-handoff-sdc-bad: $(HANDOFF)/kaimai_txs.sdc $(HANDOFF)/kaimai_txs_shift.sdc $(HANDOFF_VIEWS)
	$(flow_tools)
	@test -n "$(HANDOFF_BAD_CASES)" || { echo "no bad hand-off SDC cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases $(HANDOFF_WORK)/reports
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $${case%.*}); \
	  good=$(HANDOFF)/kaimai_txs.sdc; \
	  if [[ $$name == handoff_bad_shift_* ]]; then good=$(HANDOFF)/kaimai_txs_shift.sdc; fi; \
	  bad=$(HANDOFF_WORK)/cases/$$name.sdc; \
	  if [[ $$case == *.sed ]]; then sed -f $$case $$good > $$bad; else cat $$good $$case > $$bad; fi; \
	  if cmp -s $$good $$bad; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(call handoff_check,$$bad,ss,$$name) > /dev/null 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -h -m 1 -E "^Hand-off SDC check .*: FAIL " $(HANDOFF_LOGS)/$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done

# ABSTRACT CHECK
# The router's reader takes the LEF with the technology LEF and holds it to the
# final DEF. The GDS part reads what that reader saw against the final GDS.
ABSTRACT_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ABSTRACT_LAYOUT = $(FLOW_FINAL)/kaimai_txs.def $(FLOW_FINAL)/kaimai_txs.gds

abstract_check = rm -f $(HANDOFF_WORK)/abstract/$(2).facts; \
	ABSTRACT_LEF=$(1) ABSTRACT_DEF=$(FLOW_FINAL)/kaimai_txs.def \
	  ABSTRACT_FACTS=$(HANDOFF_WORK)/abstract/$(2).facts ABSTRACT_REPORT=$(HANDOFF_WORK)/reports/$(2).rpt \
	  $(call pnr_session,$(HANDOFF_WORK),flow/check_abstract.tcl,$(2)) > /dev/null 2>&1; \
	grep -h "^Abstract check" $(HANDOFF_LOGS)/$(2).log 2>/dev/null; \
	grep -q -E "^Abstract check .*: (PASS|FAIL)" $(HANDOFF_LOGS)/$(2).log 2>/dev/null \
	  || echo "Abstract check (LEF against DEF): FAIL no verdict"; \
	$(PYTHON_EXE) flow/check_abstract_gds.py $(HANDOFF_WORK)/abstract/$(2).facts \
	  $(FLOW_FINAL)/kaimai_txs.gds $(ABSTRACT_LAYERS) > $(HANDOFF_WORK)/reports/$(2)_gds.rpt 2>&1; \
	cat $(HANDOFF_WORK)/reports/$(2)_gds.rpt

.PHONY: check-abstract check-abstract-bad
check-abstract: $(VIEWS)/kaimai_txs.lef $(ABSTRACT_LAYOUT)
	$(flow_tools)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/abstract $(HANDOFF_WORK)/reports
	@( $(call abstract_check,$(abspath $(VIEWS))/kaimai_txs.lef,abstract) ) | tee $(HANDOFF_WORK)/reports/abstract_verdicts.txt
	@grep -q "^Abstract check (LEF against DEF): PASS" $(HANDOFF_WORK)/reports/abstract_verdicts.txt
	@grep -q "^Abstract check (LEF against GDS): PASS" $(HANDOFF_WORK)/reports/abstract_verdicts.txt

# Each bad case is a sed script for a copy of the abstract. Both parts of the
# check must reject it.
ABSTRACT_BAD_CASES = $(sort $(wildcard tests/cases/abstract_bad_*.sed))

check-abstract-bad: $(VIEWS)/kaimai_txs.lef $(ABSTRACT_LAYOUT)
	$(flow_tools)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@test -n "$(ABSTRACT_BAD_CASES)" || { echo "no bad abstract cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/abstract $(HANDOFF_WORK)/reports $(HANDOFF_WORK)/cases
	@for case in $(ABSTRACT_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  bad=$(HANDOFF_WORK)/cases/$$name.lef; \
	  sed -f $$case $(VIEWS)/kaimai_txs.lef > $$bad; \
	  if cmp -s $(VIEWS)/kaimai_txs.lef $$bad; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  verdicts=$(HANDOFF_WORK)/reports/$${name}_verdicts.txt; \
	  ( $(call abstract_check,$$bad,$$name) ) > $$verdicts; \
	  for part in DEF GDS; do \
	    grep -q "^Abstract check (LEF against $$part): PASS" $$verdicts \
	      && { echo "FAIL $$name: the $$part part passed a bad input"; exit 1; }; \
	    grep -h -m 1 "^Abstract check (LEF against $$part): FAIL " $$verdicts \
	      || { echo "FAIL $$name: the $$part part did not run to a verdict"; exit 1; }; \
	  done; \
	  echo "PASS $$name: rejected"; \
	done
