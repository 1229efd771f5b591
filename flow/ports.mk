# PORT BUFFERS
# The check reads the port buffers from a database: the placed one in CI, the
# final one in the sign-off run. Its settings go to the router's make as
# arguments, as for the spare check.
PORTS_LOGS    = $(FLOW_LOGS)
PORTS_VERDICT = ^Port check: (PASS|FAIL)

.PHONY: check-ports check-ports-final check-ports-bad

define port_check
	$(flow_tools)
	@status=0; \
	$(call flow_script,flow/check_ports.tcl,$(2)) PORTS_DB=$(1).odb PORTS_LIST=$(3) PORTS_CASE= \
	  > /dev/null 2>&1 || status=1; \
	grep -h "^Port check:" $(PORTS_LOGS)/$(2).log || status=1; \
	grep -q -x "Port check: PASS" $(PORTS_LOGS)/$(2).log || status=1; \
	exit $$status
endef

check-ports: $(FLOW_RESULTS)/3_place.odb
	$(call port_check,3_place,3_9_ports,$(FLOW_REPORTS)/3_ports.txt)

check-ports-final: $(FLOW_RESULTS)/6_final.odb
	$(call port_check,6_final,7_ports,$(FLOW_REPORTS)/6_ports.txt)

# BAD PORTS
# Each case alters the placed database in the check's own session, and the
# check must then fail with a failure that the intact database does not give.
PORTS_BAD_CASES = $(wildcard tests/cases/ports_bad_*.tcl)

check-ports-bad: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	@test -n "$(PORTS_BAD_CASES)" || { echo "no bad port cases"; exit 1; }
	@mkdir -p $(FLOW_WORK)/cases
	@$(call flow_script,flow/check_ports.tcl,3_9_ports_intact) PORTS_DB=3_place.odb \
	  PORTS_LIST=$(FLOW_WORK)/cases/ports_intact.txt PORTS_CASE= > /dev/null 2>&1; \
	grep -q -E "$(PORTS_VERDICT)" $(PORTS_LOGS)/3_9_ports_intact.log \
	  || { echo "FAIL ports_intact: the check on the intact database did not run to a verdict"; exit 1; }
	@for case in $(PORTS_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if $(call flow_script,flow/check_ports.tcl,3_9_$$name) PORTS_DB=3_place.odb \
	       PORTS_LIST=$(FLOW_WORK)/cases/$$name.txt PORTS_CASE=$(abspath .)/$$case > /dev/null 2>&1; then \
	    echo "FAIL $$name: the port check passed a bad input"; exit 1; \
	  fi; \
	  failure=$$(grep -h "^Port check: FAIL " $(PORTS_LOGS)/3_9_$$name.log \
	    | grep -v -x -F -f $(PORTS_LOGS)/3_9_ports_intact.log | head -1); \
	  test -n "$$failure" || { echo "FAIL $$name: no failure beyond those of the intact database"; exit 1; }; \
	  echo "PASS $$name: rejected: $$failure" | cut -c1-200; \
	done
