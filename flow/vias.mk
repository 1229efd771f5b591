# VIA PAIRS
# The final DEF must hold no pin on which the router landed two vias
# (flow/via_pairs.tcl); the flow's last routing stage mends them. The check
# reads the DEF as text, and a copy of it with one such pair added must fail.
VIAS_WORK = $(abspath $(LAYOUT_BUILD))/via_pairs

.PHONY: check-via-pairs check-via-pairs-bad

check-via-pairs: $(FLOW_FINAL)/kaimai_txs.def flow/check_via_pairs.tcl flow/via_pairs.tcl
	tclsh flow/check_via_pairs.tcl $(FLOW_FINAL)/kaimai_txs.def

check-via-pairs-bad: $(FLOW_FINAL)/kaimai_txs.def flow/check_via_pairs.tcl flow/via_pairs.tcl tests/cases/vias_bad_pair.sed
	@mkdir -p $(VIAS_WORK)
	sed -f tests/cases/vias_bad_pair.sed $(FLOW_FINAL)/kaimai_txs.def > $(VIAS_WORK)/vias_bad_pair.def
	@! cmp -s $(FLOW_FINAL)/kaimai_txs.def $(VIAS_WORK)/vias_bad_pair.def || { echo "FAIL vias_bad_pair: the case changes nothing"; exit 1; }
	@if tclsh flow/check_via_pairs.tcl $(VIAS_WORK)/vias_bad_pair.def > $(VIAS_WORK)/vias_bad_pair.log; then \
	  echo "FAIL vias_bad_pair: the via pair check passed a bad input"; exit 1; fi; \
	failure=$$(grep -h "^Via pair check: FAIL net" $(VIAS_WORK)/vias_bad_pair.log | head -1); \
	test -n "$$failure" || { echo "FAIL vias_bad_pair: the check failed without naming the pair"; exit 1; }; \
	echo "PASS vias_bad_pair: rejected: $$failure"
