# SCAN CHAINS AFTER THE TREE
# The chain check traces the 16 chains on a database from the tree onward and
# writes the link report beside its verdict. Its settings go to the router's
# make as arguments, because a variable given to this make on the command line
# would override one set in the environment of the recipe.
CHAINS_LOGS    = $(FLOW_LOGS)
CHAINS_STAGES  = 4_cts 6_final
CHAINS_VERDICT = ^Chain check: (PASS|FAIL)$$
CHAINS_WORK   ?= $(LAYOUT_BUILD)/chains_work
CHAINS_ODB    ?= $(FLOW_RESULTS)/6_final.odb
CHAINS_REPORT ?= chain_links

.PHONY: check-chains chain-links check-chains-bad

check-chains: $(CHAINS_STAGES:%=$(FLOW_RESULTS)/%.odb)
	$(flow_tools)
	@status=0; \
	for stage in $(CHAINS_STAGES); do \
	  $(call flow_script,flow/check_chains.tcl,$${stage}_chains) \
	    CHAINS_ODB=$(FLOW_RESULTS)/$$stage.odb CHAINS_REPORT=$${stage}_chains > /dev/null 2>&1 || status=1; \
	  echo "=== $$stage"; \
	  grep -h "^Chain check:" $(CHAINS_LOGS)/$${stage}_chains.log || status=1; \
	  grep -q -x "Chain check: PASS" $(CHAINS_LOGS)/$${stage}_chains.log || status=1; \
	done; \
	exit $$status

# LINK REPORT
# Any database can be read, the released ones too, in a work folder outside
# the flow's own.
CHAINS_WORK_LOGS = $(abspath $(CHAINS_WORK))/logs/asap7/kaimai_txs/$(FLOW_VARIANT)

chain-links:
	$(flow_tools)
	@test -f $(CHAINS_ODB) || { echo "no database $(CHAINS_ODB)"; exit 1; }
	@status=0; \
	$(call pnr_session,$(abspath $(CHAINS_WORK)),flow/check_chains.tcl,$(CHAINS_REPORT)) \
	  CHAINS_ODB=$(abspath $(CHAINS_ODB)) CHAINS_REPORT=$(CHAINS_REPORT) > /dev/null 2>&1 || status=1; \
	grep -h "^Chain check:" $(CHAINS_WORK_LOGS)/$(CHAINS_REPORT).log || status=1; \
	grep -q -x "Chain check: PASS" $(CHAINS_WORK_LOGS)/$(CHAINS_REPORT).log || status=1; \
	exit $$status

# BAD CHAINS
# Each case alters the chains that the restitch after the tree has built, in
# a session on the tree's database, and the check must then fail with a
# failure that the same session without the case does not give. The sessions
# run in the chain work folder, because the restitch writes a report of its
# own that would replace the flow's.
CHAINS_BAD_CASES = $(wildcard tests/cases/restitch_bad_*.tcl)
CHAINS_SESSION   = $(abspath $(CHAINS_WORK))/restitch_check.tcl

check-chains-bad: $(FLOW_RESULTS)/4_cts.odb
	$(flow_tools)
	@test -n "$(CHAINS_BAD_CASES)" || { echo "no bad chain cases"; exit 1; }
	@mkdir -p $(abspath $(CHAINS_WORK))
	@printf '%s\n' 'read_db $$::env(CHAINS_ODB)' 'source $(abspath flow/scan_restitch.tcl)' \
	  'source $(abspath flow/check_chains.tcl)' > $(CHAINS_SESSION)
	@$(call pnr_session,$(abspath $(CHAINS_WORK)),$(CHAINS_SESSION),restitch_intact) \
	  CHAINS_ODB=$(FLOW_RESULTS)/4_cts.odb CHAINS_REPORT=restitch_intact RESTITCH_CASE= > /dev/null 2>&1; \
	grep -q -E "$(CHAINS_VERDICT)" $(CHAINS_WORK_LOGS)/restitch_intact.log \
	  || { echo "FAIL restitch_intact: the check after the intact restitch did not run to a verdict"; exit 1; }
	@for case in $(CHAINS_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if $(call pnr_session,$(abspath $(CHAINS_WORK)),$(CHAINS_SESSION),$$name) \
	       CHAINS_ODB=$(FLOW_RESULTS)/4_cts.odb CHAINS_REPORT=$$name RESTITCH_CASE=$(abspath .)/$$case \
	       > /dev/null 2>&1; then \
	    echo "FAIL $$name: the chain check passed a bad input"; exit 1; \
	  fi; \
	  failure=$$(grep -h "^Chain check: FAIL " $(CHAINS_WORK_LOGS)/$$name.log \
	    | grep -v -x -F -f $(CHAINS_WORK_LOGS)/restitch_intact.log | head -1); \
	  test -n "$$failure" || { echo "FAIL $$name: no failure beyond those of the intact restitch"; exit 1; }; \
	  echo "PASS $$name: rejected: $$failure" | cut -c1-200; \
	done
