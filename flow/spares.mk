# SPARE CELLS
# The check reads the spares from a database: the placed one in CI, the final
# one in the sign-off run, where it also writes the list of spares that goes
# with the hand-off views. Its settings go to the router's make as arguments,
# as for the chain check.
SPARES_LOGS    = $(FLOW_LOGS)
SPARES_VERDICT = ^Spare check: (PASS|FAIL)
SPARES_FINAL   = $(VIEWS)/kaimai_txs_spares.txt

.PHONY: check-spares check-spares-final check-spares-bad

define spare_check
	$(flow_tools)
	@status=0; \
	$(call flow_script,flow/check_spares.tcl,$(2)) SPARES_DB=$(1).odb SPARES_LIST=$(3) SPARES_CASE= \
	  > /dev/null 2>&1 || status=1; \
	grep -h "^Spare check:" $(SPARES_LOGS)/$(2).log || status=1; \
	grep -q -x "Spare check: PASS" $(SPARES_LOGS)/$(2).log || status=1; \
	exit $$status
endef

check-spares: $(FLOW_RESULTS)/3_place.odb
	$(call spare_check,3_place,3_9_spares,$(FLOW_RESULTS)/3_place_spares.txt)

check-spares-final: $(FLOW_RESULTS)/6_final.odb
	$(call spare_check,6_final,7_spares,$(abspath $(SPARES_FINAL)))

$(SPARES_FINAL): $(call stamps,$(FLOW_RESULTS)/6_final.odb flow/check_spares.tcl flow/spare_plan.tcl)
	mkdir -p $(@D)
	$(call spare_check,6_final,7_spares,$(abspath $(SPARES_FINAL)))

# BAD SPARES
# Each case alters the placed database in the check's own session, and the
# check must then fail with a failure that the intact database does not give.
SPARES_BAD_CASES = $(wildcard tests/cases/spares_bad_*.tcl)

check-spares-bad: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	@test -n "$(SPARES_BAD_CASES)" || { echo "no bad spare cases"; exit 1; }
	@$(call flow_script,flow/check_spares.tcl,3_9_spares_intact) SPARES_DB=3_place.odb \
	  SPARES_LIST=$(FLOW_WORK)/cases/spares_intact.txt SPARES_CASE= > /dev/null 2>&1; \
	grep -q -E "$(SPARES_VERDICT)" $(SPARES_LOGS)/3_9_spares_intact.log \
	  || { echo "FAIL spares_intact: the check on the intact database did not run to a verdict"; exit 1; }
	@for case in $(SPARES_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if $(call flow_script,flow/check_spares.tcl,3_9_$$name) SPARES_DB=3_place.odb \
	       SPARES_LIST=$(FLOW_WORK)/cases/$$name.txt SPARES_CASE=$(abspath .)/$$case > /dev/null 2>&1; then \
	    echo "FAIL $$name: the spare check passed a bad input"; exit 1; \
	  fi; \
	  failure=$$(grep -h "^Spare check: FAIL " $(SPARES_LOGS)/3_9_$$name.log \
	    | grep -v -x -F -f $(SPARES_LOGS)/3_9_spares_intact.log | head -1); \
	  test -n "$$failure" || { echo "FAIL $$name: no failure beyond those of the intact database"; exit 1; }; \
	  echo "PASS $$name: rejected: $$failure" | cut -c1-200; \
	done
