# TOP-LEVEL TESTBENCH
VERILATOR ?= verilator
BUILD ?= build
THREADS ?= 4
TB_BUILD := $(BUILD)/tb
TB_BIN := $(TB_BUILD)/obj/Vkaimai_txs_tb
TB_PERIOD_NS ?= 1.1764706

# PATCHED BENCH
# The bench and its model are kept as they were locked, with the checks of the
# sublink flit counters as patches. The copies in $(BENCH_BUILD) are made again
# from clean sources whenever a source or a patch changes, and replace the old
# ones only when every hunk applied exactly.
BENCH_BUILD := $(BUILD)/bench
BENCH_PATCHES := tb/model.patch tb/bench.patch
BENCH_ORIGINALS := tb/kaimai_txs_model.sv tb/kaimai_txs_tb.sv
BENCH_FILES := $(BENCH_ORIGINALS:%=$(BENCH_BUILD)/%)

.PHONY: bench-sources bench-sources-bad
bench-sources: $(BENCH_FILES)

define apply_bench_patches
	mkdir -p $(3)
	rm -rf $(3)/new && mkdir -p $(3)/new && cp --parents $(1) $(3)/new/ && \
	for patch in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(3)/new -i $(abspath .)/$$patch \
	    > $(3)/new/$$(basename $$patch).log 2>&1 \
	    || { cat $(3)/new/$$(basename $$patch).log; rm -rf $(3)/new; echo "$$patch does not apply to the bench"; exit 1; }; \
	done && \
	rm -rf $(3)/tb && mv $(3)/new/tb $(3)/tb && rm -rf $(3)/new
endef

$(BENCH_FILES) &: $(call stamps,$(BENCH_ORIGINALS) $(BENCH_PATCHES))
	$(call apply_bench_patches,$(BENCH_ORIGINALS),$(BENCH_PATCHES),$(BENCH_BUILD))
	touch $(BENCH_FILES)

# A patch whose context no longer matches the bench must stop the build and
# leave no copy behind.
BENCH_BAD := $(BENCH_BUILD)/bad

bench-sources-bad:
	rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' tb/bench.patch > $(BENCH_BAD)/bench.patch
	! cmp -s tb/bench.patch $(BENCH_BAD)/bench.patch
	if $(MAKE) --no-print-directory BENCH_BUILD=$(BENCH_BAD)/out BENCH_PATCHES="tb/model.patch $(BENCH_BAD)/bench.patch" \
	  $(BENCH_BAD)/out/tb/kaimai_txs_tb.sv > $(BENCH_BAD)/make.log 2>&1; then \
	  cat $(BENCH_BAD)/make.log; echo "bench-sources-bad: the bad patch applied"; exit 1; fi
	grep -q "does not apply to the bench" $(BENCH_BAD)/make.log || { cat $(BENCH_BAD)/make.log; exit 1; }
	test ! -e $(BENCH_BAD)/out/tb
	@echo "bench-sources-bad: the bad patch was refused, as expected"

TB_SOURCES := $(wildcard rtl/models/*.v) $(filter-out %/txs_sram_1p_wide.v,$(wildcard rtl/*.v)) \
              tests/models/ICGx1_ASAP7_75t_L.v $(BENCH_FILES)
TB_TESTS := $(shell sed -n 's/^+test=\([a-z_]*\).*/\1/p' tb/runs.txt | sort -u)

.PHONY: sim $(addprefix sim-,$(TB_TESTS))

$(TB_BIN): $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal --top-module kaimai_txs_tb \
	  -Mdir $(TB_BUILD)/obj -o Vkaimai_txs_tb $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS and it printed no
# BENCH FAIL or ERROR line.
define tb_run_lines
	@pass=0; fail=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  case "$$args " in +test=$(1)\ *) ;; *) continue ;; esac; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $$log; then \
	    pass=$$((pass + 1)); printf 'PASS %-48s %6.2f s\n' "$$name" $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf 'FAIL %-48s %6.2f s  %s\n' "$$name" $$seconds "$$last"; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

sim: $(TB_BIN)
	$(call tb_run_lines,*)

$(addprefix sim-,$(TB_TESTS)): sim-%: $(TB_BIN)
	$(call tb_run_lines,$*)
