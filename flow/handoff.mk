# HAND-OFF CONSTRAINTS
# The project's constraints source the sign-off helper for the mean clock
# arrival, which a top does not have. The hand-off copies name the register
# clock pin that has that arrival, found on the final database. Each grade's
# constraints of each mode get a hand-off copy under the same name.
HANDOFF         = $(VIEWS)
HANDOFF_WORK    = $(abspath $(HANDOFF))/handoff
HANDOFF_DB      = $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS = ss tt ff
HANDOFF_NAMES   = $(foreach name,kaimai_txs kaimai_txs_shift kaimai_txs_1ghz kaimai_txs_1ghz_shift,\
	$(subst kaimai_txs,kaimai_txs$(DESIGN_SUFFIX),$(name)))
HANDOFF_SDCS    = $(HANDOFF_NAMES:%=$(HANDOFF)/%.sdc)
HANDOFF_LAYOUT  = $(basename $(notdir $(LAYOUT_SDC)))
HANDOFF_SOURCES = $(HANDOFF_DB) $(VIEWS_SPEF) flow/handoff_arrival.tcl

handoff_mode    = $(if $(filter %_shift,$(1)),shift,func)
handoff_db_id   = $$(md5sum $(HANDOFF_DB) | cut -c1-12)

# $(call handoff_sdc,NAME,RECORD FOLDER,OUTPUT,LOG)
handoff_sdc = HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_PROJECT_SDC=$(abspath constraints/$(1).sdc) \
	  HANDOFF_PROJECT_NAME=constraints/$(1).sdc \
	  HANDOFF_RECORDS="$(HANDOFF_CORNERS:%=$(2)/%.arrival)" \
	  HANDOFF_WRITTEN=$(2)/project.sdc HANDOFF_OUTPUT=$(3) \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DB_ID=$(handoff_db_id) \
	  $(call pnr_session,$(HANDOFF_WORK),flow/handoff_sdc.tcl,$(4))

# For each constraint file NAME: one session for each corner, as
# NAME/corner.arrival, and the hand-off copy from the three.
define handoff_rules
$(HANDOFF_WORK)/$(1)/%.arrival: $(HANDOFF_SOURCES) constraints/$(1).sdc
	$$(flow_tools)
	mkdir -p $$(@D)
	HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$$* HANDOFF_DB=$$(abspath $$(HANDOFF_DB)) \
	  HANDOFF_SPEF=$$(abspath $$(VIEWS))/kaimai_txs_$$*.spef HANDOFF_PROJECT_SDC=$(abspath constraints/$(1).sdc) \
	  HANDOFF_RECORD=$$@ HANDOFF_WRITTEN=$$(@D)/project.sdc \
	  $$(call pnr_session,$$(HANDOFF_WORK),flow/handoff_arrival.tcl,handoff_$(1)_$$*)

$(HANDOFF)/$(1).sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(1)/%.arrival) flow/handoff_sdc.tcl
	$$(flow_tools)
	$$(call handoff_sdc,$(1),$(HANDOFF_WORK)/$(1),$$(abspath $$@),handoff_$(1)_sdc)
endef

$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_rules,$(name))))

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(HANDOFF_SDCS)

views: handoff-sdc

# The build of the func constraints must stop when the project's constraints,
# as the timer holds them, differ from the hand-off copy (a written case), or
# when no pin is near the mean at every corner (a record case, on TT). The
# cases edit the records of the layout's own grade.
HANDOFF_BUILD_CASES = $(sort $(wildcard tests/cases/handoff_bad_written_*.sed tests/cases/handoff_bad_record_*.sed))
HANDOFF_BUILD_RECORDS = $(HANDOFF_WORK)/$(HANDOFF_LAYOUT)

handoff-sdc-bad: $(HANDOFF_CORNERS:%=$(HANDOFF_BUILD_RECORDS)/%.arrival) flow/handoff_sdc.tcl
	$(flow_tools)
	@test -n "$(HANDOFF_BUILD_CASES)" || { echo "no bad hand-off build cases"; exit 1; }
	@for case in $(HANDOFF_BUILD_CASES); do \
	  name=$$(basename $$case .sed); \
	  folder=$(HANDOFF_WORK)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp $(HANDOFF_CORNERS:%=$(HANDOFF_BUILD_RECORDS)/%.arrival) $(HANDOFF_BUILD_RECORDS)/project.sdc $$folder; \
	  target=$$folder/project.sdc; \
	  if [[ $$name == handoff_bad_record_* ]]; then target=$$folder/tt.arrival; fi; \
	  sed -i.good -f $$case $$target; \
	  if cmp -s $$target $$target.good; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(call handoff_sdc,$(HANDOFF_LAYOUT),$$folder,$$folder/kaimai_txs.sdc,$$name) > /dev/null 2>&1; then \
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
check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_VIEWS)
	$(flow_tools)
	@mkdir -p $(HANDOFF_WORK)/reports
	@status=0; \
	for sdc in $(HANDOFF_NAMES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check,$(abspath $(HANDOFF))/$$sdc.sdc,$$corner,check_$${sdc}_$$corner) \
	      > /dev/null 2>&1 || status=1; \
	    grep -h "^Hand-off SDC check" $(HANDOFF_LOGS)/check_$${sdc}_$$corner.log; \
	    grep -q -E "$(HANDOFF_VERDICT)" $(HANDOFF_LOGS)/check_$${sdc}_$$corner.log \
	      || { echo "$$sdc.sdc ($$corner): no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Each bad case is a sed script for a copy of one hand-off SDC of the layout's
# grade, or lines added to its end (shift cases name the shift mode). Every one
# must fail at SS.
HANDOFF_BAD_CASES = $(sort $(wildcard tests/cases/handoff_bad_func_* tests/cases/handoff_bad_shift_*))

check-handoff-sdc-bad: $(HANDOFF)/$(HANDOFF_LAYOUT).sdc $(HANDOFF)/$(HANDOFF_LAYOUT)_shift.sdc $(HANDOFF_VIEWS)
	$(flow_tools)
	@test -n "$(HANDOFF_BAD_CASES)" || { echo "no bad hand-off SDC cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases $(HANDOFF_WORK)/reports
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $${case%.*}); \
	  good=$(HANDOFF)/$(HANDOFF_LAYOUT).sdc; \
	  if [[ $$name == handoff_bad_shift_* ]]; then good=$(HANDOFF)/$(HANDOFF_LAYOUT)_shift.sdc; fi; \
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

# PINS AGAINST THE REFERENCE
# The standard block keeps the outline, pin places, layers and order of
# release 1.3, whose abstract stays in views/1.3, and its new abstract is
# compared pin by pin. The compact derivative is held to the standard block's
# abstract in views/ by the rules for a derivative of another width. The
# ram256 derivative is held pin by pin to the compact derivative's abstract,
# so that a top built on that changes only its views.
PINS_REFERENCE = $(or $(if $(filter standard,$(LAYOUT)),views/1.3/kaimai_txs.lef),$(if $(RAM256),views/compact/kaimai_txs.lef),views/kaimai_txs.lef)
PINS_MODE      = $(if $(filter compact,$(LAYOUT)),--derivative)
PINS_BAD_CASES = $(sort $(wildcard tests/cases/pins$(LAYOUT_SUFFIX)_bad_*.sed))

.PHONY: check-pins check-pins-bad
check-pins: $(VIEWS)/kaimai_txs.lef $(PINS_REFERENCE) flow/check_pins.py
	$(PYTHON) flow/check_pins.py $(PINS_MODE) $(PINS_REFERENCE) $(VIEWS)/kaimai_txs.lef

# Each bad case edits a copy of the new abstract, which the check must reject.
check-pins-bad: $(VIEWS)/kaimai_txs.lef $(PINS_REFERENCE) flow/check_pins.py $(PINS_BAD_CASES)
	@test -n "$(PINS_BAD_CASES)" || { echo "no bad pin cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases
	@for case in $(PINS_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  bad=$(HANDOFF_WORK)/cases/$$name.lef; \
	  sed -f $$case $(VIEWS)/kaimai_txs.lef > $$bad; \
	  if cmp -s $(VIEWS)/kaimai_txs.lef $$bad; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(PYTHON) flow/check_pins.py $(PINS_MODE) $(PINS_REFERENCE) $$bad > $(HANDOFF_WORK)/cases/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -h -m 1 "^Pin check: FAIL " $(HANDOFF_WORK)/cases/$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done
