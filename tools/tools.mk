# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
VERILATOR ?= verilator
OPENROAD_EXE ?= $(shell command -v $(PNR))
PYTHON ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

TOP := kaimai_txs
RTL_FILES := $(sort $(wildcard rtl/*.v))
MACROS := fakeregfile_128x64 $(REPLAY_MACRO)

# LIBRARIES
# Slow corner only. LVT is named first because the first flavour gives the flops
# and clock buffers; the macros come last because the first file sets the units.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(MACROS:%=$(ASAP7_LIB_DIR)/%.lib)
export SLOW_LIB_FILES

# SYNTHESIS
# build/synth is the design's netlist at FIFO_DEPTH; build/synth_dN are sizing runs.
SYNTH_DIR := $(DESIGN_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) $(LAYOUT_SDC) tools/synth.tcl tools/cells_by_unit.py

# The stamp changes only with FIFO_DEPTH, so a new depth rebuilds the netlist.
SYNTH_DEPTH_STAMP := $(BUILD)/synth_depth.txt
$(shell mkdir -p $(BUILD) && { test "$$(cat $(SYNTH_DEPTH_STAMP) 2>/dev/null)" = "$(FIFO_DEPTH)" || echo $(FIFO_DEPTH) > $(SYNTH_DEPTH_STAMP); })

define run_synthesis
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_MACROS='$(MACROS)' SYNTH_DEFINES='$(RTL_DEFINES)' \
	  $(SYNTH) tools/synth.tcl $(1) $(@D) $(THREADS) $(LAYOUT_SDC) $(2) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h -E "FLOW-04[0-2]" $(@D)/synth.log || true
	cp $(LAYOUT_SDC) $(@D)/$(TOP).sdc
	$(PYTHON) tools/cells_by_unit.py $@ > $(@D)/cells_by_unit.txt
	tail -1 $(@D)/cells_by_unit.txt
endef

.PHONY: synth synth-depths equivalence
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamps,$(SYNTH_INPUTS) $(SYNTH_DEPTH_STAMP))
	$(call run_synthesis,$(FIFO_DEPTH),rtl)

synth-depths: $(foreach depth,4 5 6 7,$(BUILD)/synth_d$(depth)/$(TOP).v)

$(BUILD)/synth_d%/$(TOP).v: $(call stamps,$(SYNTH_INPUTS))
	$(call run_synthesis,$*)

# EQUIVALENCE
# The check proves the last netlist of the flow against the RTL. The flow sets
# EQCHECK_NETLIST to its placed, scan-stitched netlist and adds that file as a
# prerequisite of equivalence; until then it is the synthesized netlist.
# The scan outputs exist only once the chains are stitched, so they are left out of
# both sides, and scan_en is held at 0.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR := $(DESIGN_BUILD)/eqcheck
EQCHECK_RTL   = $(RTL_FILES)
EQCHECK_SYNTH = $(SYNTH_NETLIST)
EQCHECK_WALL_S ?= 3600
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES:%='%')))

equivalence: $(EQCHECK_SYNTH) tools/eqcheck/job.yaml tools/eqcheck/strip_port.py
	test -f $(EQCHECK_NETLIST) || { echo "eqcheck: no netlist $(EQCHECK_NETLIST)"; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH) ref --top $(TOP) -G FIFO_DEPTH=$(FIFO_DEPTH) $(RTL_DEFINES:%=-D %) $(SLOW_LIB_FILES:%=--lib %) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL)
	$(PYTHON) tools/eqcheck/strip_port.py $(TOP) scan_out < $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(dir $(EQCHECK_SYNTH))stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status

-include tools/pnr.mk
