# DROP BY NODE
# Sign-off's drop map of the grade in hand, read for the VC queue macros, the
# replay macros and the standard cells apart, each against the block's share
# of 0.5% of the typical corner's 0.7 V.
DROP_SUPPLY_V  = 0.7
DROP_LIMIT_PCT = 0.5
DROP_MAP       = $(SIGNOFF_OUT)/ir
DROP_INSTANCES = $(SIGNOFF_OUT)/power/instances.tsv
DROP_MACROS    = fakeregfile_128x64:4 $(REPLAY_MACRO):$(REPLAY_COUNT)
DROP_WORK      = $(LAYOUT_BUILD)/drop_cases/$(GRADE)
DROP_BAD_CASES = $(sort $(wildcard tests/cases/drop_bad_*.sed))

.PHONY: check-drop-nodes check-drop-nodes-bad
check-drop-nodes:
	$(PYTHON) flow/drop_nodes.py $(DROP_MAP) $(DROP_INSTANCES) $(DROP_SUPPLY_V) $(DROP_LIMIT_PCT) $(DROP_MACROS)

# Each bad case edits a copy of the VDD map, which the check must reject.
check-drop-nodes-bad:
	@test -n "$(DROP_BAD_CASES)" || { echo "no bad drop cases"; exit 1; }
	@for case in $(DROP_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  rm -rf $(DROP_WORK)/$$name && mkdir -p $(DROP_WORK)/$$name; \
	  cp $(DROP_MAP)/VSS.voltage.csv $(DROP_WORK)/$$name/; \
	  sed -f $$case $(DROP_MAP)/VDD.voltage.csv > $(DROP_WORK)/$$name/VDD.voltage.csv; \
	  if cmp -s $(DROP_MAP)/VDD.voltage.csv $(DROP_WORK)/$$name/VDD.voltage.csv; then \
	    echo "FAIL $$name: the case changes nothing"; exit 1; \
	  fi; \
	  if $(PYTHON) flow/drop_nodes.py $(DROP_WORK)/$$name $(DROP_INSTANCES) $(DROP_SUPPLY_V) $(DROP_LIMIT_PCT) $(DROP_MACROS) \
	       > $(DROP_WORK)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -h -m 1 "^Drop check: FAIL " $(DROP_WORK)/$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done
