# Kaimai-TXS build
#
# make sim         top-level testbench runs on the RTL
# make test        unit tests
# make model       Murphi models of the replay protocol (outside CI)
# make synth       synthesis and cell count
# make place       floorplan, scan insertion and global placement
# make ci          what CI runs
# make signoff     full rebuild to GDS and the sign-off run

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
FIFO_DEPTH ?= 7

# LAYOUTS
# Three layouts of the level: the standard block in the specification's
# outline, the compact derivative and the ram256 derivative. LAYOUT chooses
# one. Each has its settings in flow/layout_LAYOUT.mk, its build folder, its
# hand-off views and a configuration for each grade. The standard block and
# the compact derivative share one netlist.
LAYOUTS       = standard compact ram256
LAYOUT       ?= standard
LAYOUT_BUILD  = $(if $(filter standard,$(LAYOUT)),$(BUILD),$(BUILD)/$(LAYOUT))
LAYOUT_SUFFIX = $(if $(filter standard,$(LAYOUT)),,_$(LAYOUT))

# The flow keeps its results, reports and logs under the variant name base.
FLOW_VARIANT = base

# DESIGNS
# The ram256 derivative keeps its replay buffer in one 256x256 RAM, which a
# define selects in the RTL. It has its own netlist, constraints and design
# descriptions, named with DESIGN_SUFFIX.
RAM256        = $(filter ram256,$(LAYOUT))
DESIGN_SUFFIX = $(if $(RAM256),_ram256)
DESIGN_BUILD  = $(if $(RAM256),$(LAYOUT_BUILD),$(BUILD))
RTL_DEFINES   = $(if $(RAM256),TXS_REPLAY_RAM256)
REPLAY_MACRO  = $(if $(RAM256),fakeram7_256x256,fakeram_256x128)
REPLAY_COUNT  = $(if $(RAM256),1,2)

# SPEED GRADES
# One layout serves both grades. It is built under the constraints of the
# faster one, and signed off under each grade's own constraints.
LAYOUT_SDC       := constraints/kaimai_txs$(DESIGN_SUFFIX)_1ghz.sdc
LAYOUT_SHIFT_SDC := constraints/kaimai_txs$(DESIGN_SUFFIX)_1ghz_shift.sdc

.PHONY: all sim test model synth place ci signoff clean function function-850 early
all: sim

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes. Stages that
# depend on stamps are redone for a changed input, not for a newer date, as
# after a fresh checkout or a rebuild that gave the same result.
STAMPS = $(BUILD)/stamps
stamps = $(foreach file,$(1),$(if $(filter /%,$(file)),$(STAMPS)/abs$(file).md5,$(STAMPS)/rel/$(file).md5))

$(STAMPS)/abs%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(STAMPS)/rel/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include constraints/constraints.mk
-include tb/tb.mk
-include tests/tests.mk
-include tests/smoke.mk
-include tests/scan.mk
-include tests/xprop.mk
-include model/model.mk
-include flow/flow.mk
-include flow/chains.mk
-include flow/spares.mk
-include flow/ports.mk
-include flow/vias.mk
-include flow/views.mk
-include flow/handoff.mk
-include flow/margin.mk
-include flow/hold_compare.mk
-include tools/points.mk
-include flow/regions.mk
-include flow/drop.mk

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF GROUPS USED IN CI

function: bench-sources
	signoff run $(LAYOUT_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# The bench of the 850 MHz grade, on the same RTL at that core_clk period.
function-850: bench-sources
	signoff run $(call grade_config,850) --only lock,design,bench --out $(BUILD)/signoff_function_850

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(LAYOUT_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(LAYOUT_BUILD)/signoff_early

# CI
# Each step runs even when an earlier one failed, so one run shows every failure.
# The compact derivative is floorplanned and placed as well, with its
# floorplan, scan, spare and port-buffer checks and the early sign-off run on
# its placed database.
COMPACT_CI_STEPS = compact-place compact-check-spares compact-check-ports compact-early

# The ram256 derivative is synthesized and placed in the same way, and its
# placed netlist is proved against its RTL as well.
RAM256_CI_STEPS = ram256-place ram256-check-spares ram256-check-ports ram256-equivalence ram256-early

CI_STEPS := bench-sources-bad function function-850 sdc-current check-grades check-grades-bad test \
	place place-checks place-checks-bad check-floorplan-bad check-spares check-spares-bad check-ports check-ports-bad \
	equivalence early \
	scan-sim scan-sim-bad \
	$(COMPACT_CI_STEPS) $(RAM256_CI_STEPS)

compact-%:
	$(MAKE) --no-print-directory LAYOUT=compact $*

ram256-%:
	$(MAKE) --no-print-directory LAYOUT=ram256 $*

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
