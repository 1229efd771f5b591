# FOUR-STATE RESET SIMULATION
# The netlist starts from X, gets each reset at its minimum length and must show
# no unknown control output afterwards.
GATE_NETLIST ?= $(LAYOUT_BUILD)/flow/results/asap7/$(TOP)/base/3_place.v
GATE_MACRO_MODELS := $(MACROS:%=rtl/models/%.v)
XPROP_DIR := $(LAYOUT_BUILD)/xprop_sim

include tools/sim.mk

.PHONY: xprop-sim xprop-sim-bad

# $(call xprop_models,FOLDER)
define xprop_models
	rm -rf $(1) && mkdir -p $(1)
	@echo "cell models for $(GATE_NETLIST)"
	@$(PYTHON) tests/gates/liberty_models.py --netlist $(GATE_NETLIST) --exclude $(MACROS) \
	  --verilog $(1)/cells.v --json $(1)/cells.json $(SLOW_LIB_FILES)
endef

# $(call xprop_reset,NETLIST,FOLDER)
xprop_reset = $(call gate_simulation,xprop_reset_tb,tests/xprop/xprop_reset_tb.sv $(XPROP_DIR)/cells.v \
	$(GATE_MACRO_MODELS) $(1),,$(2)/sim.log)

xprop-sim: $(GATE_NETLIST)
	$(call xprop_models,$(XPROP_DIR))
	mkdir -p $(XPROP_DIR)/good
	$(call xprop_reset,$(GATE_NETLIST),$(XPROP_DIR)/good) \
	  || { tail -20 $(XPROP_DIR)/good/sim.log; echo "xprop-sim: FAIL"; exit 1; }
	grep -E "read of|^xprop_reset_tb: pass" $(XPROP_DIR)/good/sim.log

# A copy of the netlist with the tx reset cut before its synchronizer must leave
# the sublink valids unknown. Exit codes from 124 up are a time-out or a crash.
xprop-sim-bad: $(GATE_NETLIST) tests/cases/xprop_bad_reset.sed
	$(call xprop_models,$(XPROP_DIR))
	mkdir -p $(XPROP_DIR)/bad_reset
	sed -f tests/cases/xprop_bad_reset.sed $(GATE_NETLIST) > $(XPROP_DIR)/bad_reset/netlist.v
	! cmp -s $(GATE_NETLIST) $(XPROP_DIR)/bad_reset/netlist.v || { echo "FAIL xprop_bad_reset: the netlist was not changed"; exit 1; }
	@$(call xprop_reset,$(XPROP_DIR)/bad_reset/netlist.v,$(XPROP_DIR)/bad_reset); status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -ge 124 ]; then \
	    tail -5 $(XPROP_DIR)/bad_reset/sim.log; echo "FAIL xprop_bad_reset: exit $$status, expected a failed check"; exit 1; fi
	@grep "^slN_valid first unknown" $(XPROP_DIR)/bad_reset/sim.log \
	  || { tail -20 $(XPROP_DIR)/bad_reset/sim.log; echo "FAIL xprop_bad_reset: wrong failure"; exit 1; }
	@echo "PASS xprop_bad_reset: rejected"
