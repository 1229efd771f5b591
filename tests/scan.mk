# SCAN SHIFT SIMULATION
# GATE_NETLIST is the netlist under test: the placed, stitched one by default,
# the routed one once it exists.
GATE_NETLIST ?= $(LAYOUT_BUILD)/flow/results/asap7/$(TOP)/base/3_place.v
GATE_MACRO_MODELS := $(MACROS:%=rtl/models/%.v)
SCAN_DIR := $(LAYOUT_BUILD)/scan_sim
SCAN_BAD_CASES := enable chain

include tools/sim.mk

.PHONY: scan-sim scan-sim-bad

# $(call scan_models,FOLDER)
define scan_models
	rm -rf $(1) && mkdir -p $(1)
	@echo "cell models for $(GATE_NETLIST)"
	@$(PYTHON) tests/gates/liberty_models.py --netlist $(GATE_NETLIST) --exclude $(MACROS) \
	  --verilog $(1)/cells.v --json $(1)/cells.json $(SLOW_LIB_FILES)
endef

# $(call scan_chains,NETLIST,FOLDER)
scan_chains = $(PYTHON) tests/scan/scan_chains.py --netlist $(1) --cells $(SCAN_DIR)/cells.json \
	--include $(2)/scan_chains.svh --order $(2)/chain_order.txt > $(2)/chains.txt

# $(call scan_shift,NETLIST,FOLDER)
scan_shift = $(call gate_simulation,scan_shift_tb,tests/scan/scan_shift_tb.sv $(SCAN_DIR)/cells.v \
	$(GATE_MACRO_MODELS) $(1),$(2),$(2)/sim.log)

scan-sim: $(GATE_NETLIST)
	$(call scan_models,$(SCAN_DIR))
	mkdir -p $(SCAN_DIR)/good
	$(call scan_chains,$(GATE_NETLIST),$(SCAN_DIR)/good) || { cat $(SCAN_DIR)/good/chains.txt; exit 1; }
	cat $(SCAN_DIR)/good/chains.txt
	$(call scan_shift,$(GATE_NETLIST),$(SCAN_DIR)/good) \
	  || { tail -20 $(SCAN_DIR)/good/sim.log; echo "scan-sim: FAIL"; exit 1; }
	grep "^scan_shift_tb: pass" $(SCAN_DIR)/good/sim.log

# Each case breaks one connection in a copy of the netlist. A cut scan enable
# must make the shift fail. A cut scan input must stop the chain trace, and
# the shift with the intact netlist's chain table must fail as well. Exit codes
# from 124 up are a time-out or a crash, never the expected failure.
scan-sim-bad: $(GATE_NETLIST) tests/cases/scan_bad_enable.sed tests/cases/scan_bad_chain.sed
	$(call scan_models,$(SCAN_DIR))
	mkdir -p $(SCAN_DIR)/good
	$(call scan_chains,$(GATE_NETLIST),$(SCAN_DIR)/good) || { cat $(SCAN_DIR)/good/chains.txt; exit 1; }
	@for case in $(SCAN_BAD_CASES); do \
	  folder=$(SCAN_DIR)/bad_$$case; rm -rf $$folder && mkdir -p $$folder; \
	  sed -f tests/cases/scan_bad_$$case.sed $(GATE_NETLIST) > $$folder/netlist.v; \
	  if cmp -s $(GATE_NETLIST) $$folder/netlist.v; then echo "FAIL scan_bad_$$case: the netlist was not changed"; exit 1; fi; \
	  if $(call scan_chains,$$folder/netlist.v,$$folder); then \
	    if [ $$case = chain ]; then echo "FAIL scan_bad_$$case: the chain trace passed a cut chain"; exit 1; fi; \
	  else \
	    if [ $$case != chain ]; then cat $$folder/chains.txt; echo "FAIL scan_bad_$$case: the chain trace failed"; exit 1; fi; \
	    grep -h "is broken" $$folder/chains.txt || { cat $$folder/chains.txt; echo "FAIL scan_bad_$$case: wrong trace failure"; exit 1; }; \
	    cp $(SCAN_DIR)/good/scan_chains.svh $$folder/scan_chains.svh; \
	  fi; \
	  $(call scan_shift,$$folder/netlist.v,$$folder); status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -ge 124 ]; then \
	    tail -5 $$folder/sim.log; echo "FAIL scan_bad_$$case: shift exit $$status, expected a failed compare"; exit 1; fi; \
	  grep -m 1 "mismatch at pattern bit" $$folder/sim.log \
	    || { tail -20 $$folder/sim.log; echo "FAIL scan_bad_$$case: wrong failure"; exit 1; }; \
	  echo "PASS scan_bad_$$case: rejected"; \
	done
