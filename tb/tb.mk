# TOP-LEVEL TESTBENCH
VERILATOR ?= verilator
BUILD ?= build
THREADS ?= 4
TB_BUILD := $(BUILD)/tb
TB_BIN := $(TB_BUILD)/obj/Vkaimai_txs_tb
TB_PERIOD_NS ?= 1.1764706
TB_SOURCES := $(wildcard rtl/models/*.v) $(wildcard rtl/*.v) tests/models/ICGx1_ASAP7_75t_L.v \
              tb/kaimai_txs_model.sv tb/kaimai_txs_tb.sv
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
