# RELEASE 1.3 FUNCTION
# The counter clear is kept as patches on the frozen RTL and the locked
# testbench. Copies in the build folder are patched from clean sources
# whenever a source or a patch changes.
ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_RTL_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/models/*.v))
ECO_TB_SOURCES := tb/kaimai_txs_model.sv tb/kaimai_txs_tb.sv
ECO_RTL := $(ECO_RTL_SOURCES:%=$(ECO_BUILD)/%)
ECO_TB := $(ECO_TB_SOURCES:%=$(ECO_BUILD)/%)
ECO_SIM_DIR := $(ECO_BUILD)/sim
ECO_SIM_BIN := $(ECO_SIM_DIR)/obj/Vkaimai_txs_tb
ECO_RUNS := $(ECO_BUILD)/runs.txt
ECO_MUTANT_DIR := $(ECO_BUILD)/mutants

# The cell model of the clock gate stands beside the RTL, as in the base bench.
ECO_SIM_SOURCES := $(filter $(ECO_BUILD)/rtl/models/%,$(ECO_RTL)) \
  $(filter-out $(ECO_BUILD)/rtl/models/%,$(ECO_RTL)) tests/models/ICGx1_ASAP7_75t_L.v $(ECO_TB)

# The C++ of the bench is one 9 MB file that takes two minutes at the default
# optimization and far less without it, while a run lasts a second or two.
ECO_VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal --top-module kaimai_txs_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: eco-sources eco-sources-bad eco-sim eco-function eco-mutants eco-mutants-bad

# PATCHED COPIES
# $(call apply_patches,SOURCES,PATCHES,FOLDER): the copy is made in a new
# folder and replaces the old one only when every hunk applied exactly.
define apply_patches
	rm -rf $(3).new && mkdir -p $(3).new
	cp --parents $(1) $(3).new/
	for patch in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(3).new -i $(abspath .)/$$patch \
	    > $(3).new/$$(basename $$patch).log 2>&1 \
	    || { cat $(3).new/$$(basename $$patch).log; echo "$$patch does not apply to the sources"; exit 1; }; \
	done
	rm -f $(3).new/*.log
	rm -rf $(3).old && { test ! -e $(3) || mv $(3) $(3).old; } && mv $(3).new/$(notdir $(3)) $(3)
	rm -rf $(3).new $(3).old
endef

eco-sources: $(ECO_RTL) $(ECO_TB)

$(ECO_RTL) &: $(call stamps,$(ECO_RTL_SOURCES) $(ECO_RTL_PATCH))
	$(call apply_patches,$(ECO_RTL_SOURCES),$(ECO_RTL_PATCH),$(ECO_BUILD)/rtl)
	touch $(ECO_RTL)

$(ECO_TB) &: $(call stamps,$(ECO_TB_SOURCES) eco/model.patch eco/tb.patch)
	$(call apply_patches,$(ECO_TB_SOURCES),eco/model.patch eco/tb.patch,$(ECO_BUILD)/tb)
	touch $(ECO_TB)

# A copy of the RTL patch whose context no longer matches the saturation
# test of the mismatch counter must stop the build.
ECO_BAD := $(ECO_BUILD)/bad

eco-sources-bad:
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	sed "s/(cnt_vc_mismatch != 16'hFFFF)) begin/(cnt_vc_mismatch != 16'hFFFE)) begin/" $(ECO_RTL_PATCH) > $(ECO_BAD)/rtl.patch
	! cmp -s $(ECO_RTL_PATCH) $(ECO_BAD)/rtl.patch
	if $(MAKE) --no-print-directory ECO_BUILD=$(ECO_BAD) ECO_RTL_PATCH=$(ECO_BAD)/rtl.patch $(ECO_BAD)/rtl/kaimai_txs.v \
	  > $(ECO_BAD)/make.log 2>&1; then cat $(ECO_BAD)/make.log; echo "eco-sources-bad: the bad patch applied"; exit 1; fi
	grep -q "does not apply to the sources" $(ECO_BAD)/make.log || { cat $(ECO_BAD)/make.log; exit 1; }
	test ! -e $(ECO_BAD)/rtl
	@echo "eco-sources-bad: the bad patch was refused, as expected"

# BENCH
$(ECO_RUNS): eco/design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(ECO_SIM_BIN): $(ECO_SIM_SOURCES) eco/function.mk
	rm -rf $(ECO_SIM_DIR) && mkdir -p $(ECO_SIM_DIR)
	$(VERILATOR) $(ECO_VERILATOR_FLAGS) -Mdir $(ECO_SIM_DIR)/obj -o Vkaimai_txs_tb $(ECO_SIM_SOURCES) \
	  > $(ECO_SIM_DIR)/build.log 2>&1 || { tail -30 $(ECO_SIM_DIR)/build.log; exit 1; }

# Every run of eco/design.json, judged as the base runs are.
eco-sim: $(ECO_SIM_BIN) $(ECO_RUNS)
	@pass=0; fail=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_SIM_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_SIM_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $$log; then \
	    pass=$$((pass + 1)); printf 'PASS %-48s %6.2f s\n' "$$name" $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf 'FAIL %-48s %6.2f s  %s\n' "$$name" $$seconds "$$last"; \
	  fi; \
	done < $(ECO_RUNS); \
	echo "$$pass passed, $$fail failed"; \
	[ $$pass -gt 0 ] && [ $$fail -eq 0 ]

# SIGN-OFF FUNCTION CHECKS
eco-function: eco-sources
	signoff run signoff/kaimai_txs_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff_eco_function

# OWN MUTANTS OF THE ECO
# Every mutant of the lines that eco/rtl.patch adds must fail a run. The bad
# case adds a mutant that changes nothing, which must survive and fail the step.
ECO_MUTANT_ARGS = --rtl $(ECO_BUILD)/rtl --bench $(ECO_BUILD)/tb --cell tests/models/ICGx1_ASAP7_75t_L.v \
  --runs $(ECO_RUNS) --period $(TB_PERIOD_NS) --threads $(THREADS)

eco-mutants: eco-sources $(ECO_RUNS)
	$(PYTHON) tests/eco_mutants.py $(ECO_MUTANT_ARGS) --out $(ECO_MUTANT_DIR)

eco-mutants-bad: eco-sources $(ECO_RUNS)
	$(PYTHON) tests/eco_mutants.py $(ECO_MUTANT_ARGS) --out $(ECO_MUTANT_DIR)_bad --inert; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-mutants-bad: exit $$status, expected 1 for the inert mutant"; exit 1; fi; \
	  echo "eco-mutants-bad: the inert mutant survived and failed the step, as expected"
