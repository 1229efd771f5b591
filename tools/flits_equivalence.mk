# FLIT COUNTER ECO EQUIVALENCE
# The ECO netlist against its start netlist, registers paired by name. The
# changed pins are cut onto one new input in both netlists, and the new
# registers and clock gates are taken out of the ECO, so that one proof covers
# every other point. A second proof compares the changed and new points of
# the ECO with the patched RTL, cut at the registers. The netlists are not
# prerequisites, so that the target never starts the flow.
FLITS_START_NETLIST ?= $(FLOW_WORK)/results/asap7/kaimai_txs/base/6_final.v
FLITS_ECO_NETLIST ?= $(FLOW_WORK)/results/asap7/kaimai_txs/flits/6_final.v
FLITS_RTL_PATCH ?= eco/rtl.patch
FLITS_EQUIVALENCE_DIR = $(LAYOUT_BUILD)/flits_equivalence
FLITS_EQUIVALENCE_BAD_DIR = $(LAYOUT_BUILD)/flits_equivalence_bad
FLITS_CHANGED := u_apb_regs.core_rdata[0:15] u_apb_regs.core_error
FLITS_CHANGED_GATES := u_apb_regs.u_regfile_gate.u_icg
FLITS_NEW := u_apb_regs.sublink_flits[0:63]
FLITS_NEW_GATES := $(foreach sublink,0 1 2 3,u_apb_regs.g_flits[$(sublink)].u_flits_gate.u_icg)
FLITS_CLOCKS := core_clk tx_clk pclk
FLITS_UNCHANGED_WALL_S ?= 480
FLITS_CHANGED_WALL_S ?= 150
FLITS_SCRIPTS := tools/flits_equivalence/cut.py tools/flits_equivalence/verdict.py \
	tools/flits_equivalence/unchanged.yaml tools/flits_equivalence/changed.yaml tools/points/cut.py tools/eqcheck/strip_port.py
FLITS_BAD_CASES = $(sort $(wildcard tests/cases/flits_equivalence_bad_*.sed))

# $(1) proof, $(2) folder, $(3) wall budget
flits_job = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQCHECK_LIBS)|" \
	-e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(FLITS_CLOCKS:%='%'))|" \
	-e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(3)|' tools/flits_equivalence/$(1).yaml > $(2)/$(1)/job.yaml

# A time-out or crash leaves no report, and the verdict fails on it.
flits_run = cd $$(realpath $(1)) && { timeout $$(( $(2) + 60 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	echo $$? > status; tail -1 eqcheck.log | cut -c1-200; }

# $(1) ECO netlist, $(2) folder
define flits_equivalence_runs
	test -f $(FLITS_START_NETLIST) || { echo "flits equivalence: FAIL no start netlist $(FLITS_START_NETLIST)"; exit 1; }
	test -f $(1) || { echo "flits equivalence: FAIL no ECO netlist $(1)"; exit 1; }
	test -f $(FLITS_RTL_PATCH) || { echo "flits equivalence: FAIL no RTL patch $(FLITS_RTL_PATCH)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/rtl/rtl $(2)/netlists

	@# The patch is applied to a copy of the RTL, unless the RTL has it already.
	@cp $(RTL_FILES) $(2)/rtl/rtl/
	cd $(2)/rtl && if patch -p1 -R -s -f --dry-run < $(abspath $(FLITS_RTL_PATCH)) > /dev/null; then \
	  echo "flits equivalence: the RTL has the patch already"; else patch -p1 -s -f < $(abspath $(FLITS_RTL_PATCH)); fi
	@$(SYNTH) ref --top $(TOP) -G FIFO_DEPTH=$(FIFO_DEPTH) $(RTL_DEFINES:%=-D %) $(SLOW_LIB_FILES:%=--lib %) --remove-port scan_out \
	  --threads $(THREADS) --findings $(2)/rtl/findings.txt -o $(2)/rtl/ref.v $(RTL_FILES:%=$(2)/rtl/%) > $(2)/rtl/ref.log 2>&1 \
	  || { tail -5 $(2)/rtl/ref.log; exit 1; }

	$(PYTHON) tools/eqcheck/strip_port.py $(TOP) scan_out < $(FLITS_START_NETLIST) > $(2)/netlists/start.v
	$(PYTHON) tools/eqcheck/strip_port.py $(TOP) scan_out < $(1) > $(2)/netlists/eco.v
	@$(PYTHON) tools/flits_equivalence/cut.py --start $(2)/netlists/start.v --eco $(2)/netlists/eco.v \
	  --reference $(2)/rtl/ref.v --top $(TOP) $(FLITS_CHANGED:%=--changed '%') $(FLITS_CHANGED_GATES:%=--changed-gate '%') \
	  $(FLITS_NEW:%=--new '%') $(FLITS_NEW_GATES:%=--new-gate '%') $(SLOW_LIB_FILES:%=--lib %) --output $(2)

	@$(call flits_job,unchanged,$(2),$(FLITS_UNCHANGED_WALL_S))
	$(call flits_run,$(2)/unchanged,$(FLITS_UNCHANGED_WALL_S))
	@$(call flits_job,changed,$(2),$(FLITS_CHANGED_WALL_S))
	$(call flits_run,$(2)/changed,$(FLITS_CHANGED_WALL_S))
endef

.PHONY: flits-equivalence flits-equivalence-bad
flits-equivalence: $(FLITS_SCRIPTS)
	$(call flits_equivalence_runs,$(FLITS_ECO_NETLIST),$(FLITS_EQUIVALENCE_DIR))
	$(PYTHON) tools/flits_equivalence/verdict.py $(FLITS_EQUIVALENCE_DIR) | tee $(FLITS_EQUIVALENCE_DIR)/verdict.txt; \
	  exit $${PIPESTATUS[0]}

# Each bad case is a sed script for a copy of the ECO netlist, with a line
# '# expect wrong POINT' (a changed or new point that differs from the RTL) or
# '# expect other POINT' (a point outside the change that differs from the
# start). It passes only when the check fails for that reason alone.
flits-equivalence-bad: $(FLITS_BAD_CASES:tests/cases/%.sed=$(FLITS_EQUIVALENCE_BAD_DIR)/%/case.txt)
	@test -n "$(FLITS_BAD_CASES)" || { echo "no bad flit counter cases"; exit 1; }

$(FLITS_EQUIVALENCE_BAD_DIR)/%/case.txt: tests/cases/%.sed $(FLITS_SCRIPTS) FORCE
	test -f $(FLITS_ECO_NETLIST) || { echo "FAIL $*: no ECO netlist $(FLITS_ECO_NETLIST)"; exit 1; }
	mkdir -p $(FLITS_EQUIVALENCE_BAD_DIR)
	sed -f $< $(FLITS_ECO_NETLIST) > $(FLITS_EQUIVALENCE_BAD_DIR)/$*.v
	! cmp -s $(FLITS_ECO_NETLIST) $(FLITS_EQUIVALENCE_BAD_DIR)/$*.v || { echo "FAIL $*: the case changes nothing"; exit 1; }
	grep -q -E '^# expect (wrong|other) ' $< || { echo "FAIL $*: the case expects nothing"; exit 1; }
	$(call flits_equivalence_runs,$(FLITS_EQUIVALENCE_BAD_DIR)/$*.v,$(@D))
	$(PYTHON) tools/flits_equivalence/verdict.py $(@D) --expect "$$(sed -n 's/^# expect //p' $<)" > $@.new; \
	  status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@

# PLACED ECO AGAINST THE PATCHED RTL
# CI proves the netlist of the ECO on the placed start, scan stitched, as the
# flow's equivalence proves the placed start.
.PHONY: flits-placed-equivalence
flits-placed-equivalence:
	$(MAKE) --no-print-directory FLOW_VARIANT=flits flits-place
	$(MAKE) --no-print-directory FLOW_VARIANT=flits equivalence \
	  EQCHECK_NETLIST=$(FLOW_WORK)/results/asap7/kaimai_txs/flits/7_0_placed.v \
	  EQCHECK_DIR=$(LAYOUT_BUILD)/flits/eqcheck_placed
