# SPARE CELLS
# The check reads the spares from a database: the placed one in CI, the final
# one in the sign-off run, where it also writes the list of spares that goes
# with the hand-off views. Its settings go to the router's make as arguments,
# as for the chain check.
SPARES_LOGS    = $(FLOW_LOGS)
SPARES_VERDICT = ^Spare check: (PASS|FAIL)
SPARES_FINAL   = $(VIEWS)/kaimai_txs_spares.txt
SPARES_IN_USE  = $(if $(filter base,$(FLOW_VARIANT)),,$(FLOW_RESULTS)/7_1_spares_used.txt)

.PHONY: check-spares check-spares-final check-spares-bad

define spare_check
	$(flow_tools)
	@status=0; \
	$(call flow_script,flow/check_spares.tcl,$(2)) SPARES_DB=$(1).odb SPARES_LIST=$(3) SPARES_CASE= \
	  SPARES_USED=$(4) > /dev/null 2>&1 || status=1; \
	grep -h "^Spare check:" $(SPARES_LOGS)/$(2).log || status=1; \
	grep -q -x "Spare check: PASS" $(SPARES_LOGS)/$(2).log || status=1; \
	exit $$status
endef

check-spares: $(FLOW_RESULTS)/3_place.odb
	$(call spare_check,3_place,3_9_spares,$(FLOW_RESULTS)/3_place_spares.txt)

check-spares-final: $(FLOW_RESULTS)/6_final.odb
	$(call spare_check,6_final,7_spares,$(abspath $(SPARES_FINAL)),$(SPARES_IN_USE))

$(SPARES_FINAL): $(call stamps,$(FLOW_RESULTS)/6_final.odb flow/check_spares.tcl flow/spare_plan.tcl)
	mkdir -p $(@D)
	$(call spare_check,6_final,7_spares,$(abspath $(SPARES_FINAL)),$(SPARES_IN_USE))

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

# SPARES IN USE
# On the ECO layout, the list of spares in use must name exactly those that
# the ECO wired. A list without one of them, and a list with an unused spare
# added, must each make the check fail.
SPARES_USED_BAD = $(VARIANT_BUILD)/spares_used_bad

.PHONY: check-spares-used-bad
check-spares-used-bad: $(FLOW_RESULTS)/6_final.odb
	$(flow_tools)
	@test -s "$(SPARES_IN_USE)" || { echo "no list of spares in use on the $(FLOW_VARIANT) layout"; exit 1; }
	@mkdir -p $(SPARES_USED_BAD)
	@grep -v '^#' $(SPARES_IN_USE) | tail -n +2 > $(SPARES_USED_BAD)/unlisted.txt
	@cp $(SPARES_IN_USE) $(SPARES_USED_BAD)/idle.txt; \
	idle=$$(grep -v -F -f <(cut -d' ' -f1 $(SPARES_IN_USE)) $(FLOW_RESULTS)/3_3_spares.txt | awk '$$2 == "nand2" {print $$1; exit}'); \
	test -n "$$idle" || { echo "no unused nand2 spare found"; exit 1; }; \
	echo "$$idle nand2 NAND2x1_ASAP7_75t_R 0 0 eco_idle A=none,B=none" >> $(SPARES_USED_BAD)/idle.txt
	@for case in unlisted idle; do \
	  if $(call flow_script,flow/check_spares.tcl,7_9_spares_used_$$case) SPARES_DB=6_final.odb \
	       SPARES_LIST=$(abspath $(SPARES_USED_BAD))/$$case.list SPARES_CASE= \
	       SPARES_USED=$(abspath $(SPARES_USED_BAD))/$$case.txt > /dev/null 2>&1; then \
	    echo "FAIL spares_used_bad_$$case: the spare check passed a bad list"; exit 1; \
	  fi; \
	  failure=$$(grep -h "^Spare check: FAIL " $(SPARES_LOGS)/7_9_spares_used_$$case.log | head -1); \
	  test -n "$$failure" || { echo "FAIL spares_used_bad_$$case: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS spares_used_bad_$$case: rejected: $$failure" | cut -c1-200; \
	done
