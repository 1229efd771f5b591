# RELEASE 1.7 FUNCTION
# The sublink flit counters are kept as patches on the frozen RTL and the
# locked testbench. Copies in $(BUILD)/flits are patched from clean sources
# whenever a source or a patch changes.
FLITS_BUILD := $(BUILD)/flits
FLITS_RTL_PATCH := eco/rtl.patch
FLITS_TB_PATCHES := tb/model.patch tb/bench.patch
FLITS_RTL_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/models/*.v))
FLITS_TB_SOURCES := tb/kaimai_txs_model.sv tb/kaimai_txs_tb.sv
FLITS_RTL := $(FLITS_RTL_SOURCES:%=$(FLITS_BUILD)/%)
FLITS_TB := $(FLITS_TB_SOURCES:%=$(FLITS_BUILD)/%)
FLITS_SIM_DIR := $(FLITS_BUILD)/sim
FLITS_SIM_BIN := $(FLITS_SIM_DIR)/obj/Vkaimai_txs_tb
FLITS_RUNS := $(FLITS_BUILD)/runs.txt
FLITS_MUTANT_DIR := $(FLITS_BUILD)/mutants
FLITS_PERIOD_NS ?= $(TB_PERIOD_NS)

# The standard design: the wide RAM wrapper is left out, as in design_flits.json.
FLITS_SIM_SOURCES := $(filter $(FLITS_BUILD)/rtl/models/%,$(FLITS_RTL)) \
  $(filter-out $(FLITS_BUILD)/rtl/models/% %/txs_sram_1p_wide.v,$(FLITS_RTL)) \
  tests/models/ICGx1_ASAP7_75t_L.v $(FLITS_TB)

# The C++ of the bench takes minutes at the default optimization and well
# under one without it, while a run lasts seconds.
FLITS_VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal --top-module kaimai_txs_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: eco-sources eco-sources-bad eco-sim eco-mutants eco-mutants-bad flits-function flits-function-ram256

# PATCHED COPIES
# $(call apply_patches,SOURCES,PATCHES,FOLDER): the copy is made in a new
# folder and replaces the old one only when every hunk applied exactly. The
# layout flow of the ECO needs the same copies, so a lock keeps two builds
# from replacing the folder at once.
define apply_patches
	mkdir -p $(dir $(3))
	exec 9> $(3).lock && flock 9 && \
	rm -rf $(3).new && mkdir -p $(3).new && \
	cp --parents $(1) $(3).new/ && \
	for patch in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(3).new -i $(abspath .)/$$patch \
	    > $(3).new/$$(basename $$patch).log 2>&1 \
	    || { cat $(3).new/$$(basename $$patch).log; echo "$$patch does not apply to the sources"; exit 1; }; \
	done && \
	rm -f $(3).new/*.log && \
	rm -rf $(3).old && { test ! -e $(3) || mv $(3) $(3).old; } && mv $(3).new/$(notdir $(3)) $(3) && \
	rm -rf $(3).new $(3).old
endef

eco-sources: $(FLITS_RTL) $(FLITS_TB)

$(FLITS_RTL) &: $(call stamps,$(FLITS_RTL_SOURCES) $(FLITS_RTL_PATCH))
	$(call apply_patches,$(FLITS_RTL_SOURCES),$(FLITS_RTL_PATCH),$(FLITS_BUILD)/rtl)
	touch $(FLITS_RTL)

$(FLITS_TB) &: $(call stamps,$(FLITS_TB_SOURCES) $(FLITS_TB_PATCHES))
	$(call apply_patches,$(FLITS_TB_SOURCES),$(FLITS_TB_PATCHES),$(FLITS_BUILD)/tb)
	touch $(FLITS_TB)

# A copy of the RTL patch whose context no longer matches the write strobe
# of the register file must stop the build and leave no copy behind.
FLITS_BAD := $(FLITS_BUILD)/bad

eco-sources-bad:
	rm -rf $(FLITS_BAD) && mkdir -p $(FLITS_BAD)
	sed "s/^   assign write_strobe = perform & access_write & core_ready & index_valid;/   assign write_strobe = perform \& access_write \& index_valid;/" \
	  $(FLITS_RTL_PATCH) > $(FLITS_BAD)/rtl.patch
	! cmp -s $(FLITS_RTL_PATCH) $(FLITS_BAD)/rtl.patch
	if $(MAKE) --no-print-directory FLITS_BUILD=$(FLITS_BAD) FLITS_RTL_PATCH=$(FLITS_BAD)/rtl.patch \
	  $(FLITS_BAD)/rtl/kaimai_txs.v > $(FLITS_BAD)/make.log 2>&1; then \
	  cat $(FLITS_BAD)/make.log; echo "eco-sources-bad: the bad patch applied"; exit 1; fi
	grep -q "does not apply to the sources" $(FLITS_BAD)/make.log || { cat $(FLITS_BAD)/make.log; exit 1; }
	test ! -e $(FLITS_BAD)/rtl
	@echo "eco-sources-bad: the bad patch was refused, as expected"

# BENCH
$(FLITS_RUNS): $(call stamps,eco/design_flits.json)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  eco/design_flits.json > $@

$(FLITS_SIM_BIN): $(FLITS_SIM_SOURCES) eco/function.mk
	rm -rf $(FLITS_SIM_DIR) && mkdir -p $(FLITS_SIM_DIR)
	$(VERILATOR) $(FLITS_VERILATOR_FLAGS) -Mdir $(FLITS_SIM_DIR)/obj -o Vkaimai_txs_tb $(FLITS_SIM_SOURCES) \
	  > $(FLITS_SIM_DIR)/build.log 2>&1 || { tail -30 $(FLITS_SIM_DIR)/build.log; exit 1; }

# Every run of eco/design_flits.json, judged as sign-off judges it. A run
# that prints nothing or stops early fails.
eco-sim: $(FLITS_SIM_BIN) $(FLITS_RUNS)
	@pass=0; fail=0; total=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(FLITS_SIM_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(FLITS_SIM_BIN) $$args +period_ns=$(FLITS_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $$log; then \
	    pass=$$((pass + 1)); printf 'PASS %-48s %6.2f s\n' "$$name" $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf 'FAIL %-48s %6.2f s  %s\n' "$$name" $$seconds "$$last"; \
	  fi; \
	done < $(FLITS_RUNS); \
	printf 'runs together %.1f s\n' $$total; \
	echo "$$pass passed, $$fail failed"; \
	[ $$pass -eq 12 ] && [ $$fail -eq 0 ]

# SIGN-OFF FUNCTION CHECKS
flits-function: eco-sources
	signoff run signoff/kaimai_txs_flits_1ghz.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff_flits_function

flits-function-ram256: eco-sources
	signoff run signoff/kaimai_txs_ram256_flits_1ghz.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff_flits_function_ram256

# OWN MUTANTS OF THE ECO
# Every mutant of the lines that eco/rtl.patch adds must fail a run. The bad
# case adds a mutant that changes nothing, which must survive and fail the step.
FLITS_MUTANT_ARGS = --rtl $(FLITS_BUILD)/rtl --bench $(FLITS_BUILD)/tb --cell tests/models/ICGx1_ASAP7_75t_L.v \
  --runs $(FLITS_RUNS) --period $(FLITS_PERIOD_NS) --threads $(THREADS)

eco-mutants: eco-sources $(FLITS_RUNS)
	$(PYTHON) tests/eco_mutants.py $(FLITS_MUTANT_ARGS) --out $(FLITS_MUTANT_DIR)

eco-mutants-bad: eco-sources $(FLITS_RUNS)
	$(PYTHON) tests/eco_mutants.py $(FLITS_MUTANT_ARGS) --out $(FLITS_MUTANT_DIR)_bad --inert; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-mutants-bad: exit $$status, expected 1 for the inert mutant"; exit 1; fi; \
	  grep -q ',survived,' $(FLITS_MUTANT_DIR)_bad/mutants.csv || { echo "eco-mutants-bad: no survivor listed"; exit 1; }; \
	  echo "eco-mutants-bad: the inert mutant survived and failed the step, as expected"
