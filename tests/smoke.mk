SMOKE_DIR := $(BUILD)/smoke
SMOKE_SOURCES := tests/lint.vlt tests/models/ICGx1_ASAP7_75t_L.v $(wildcard rtl/models/*.v) $(wildcard rtl/*.v) tests/smoke_tb.sv

.PHONY: smoke
smoke:
	mkdir -p $(SMOKE_DIR)
	$(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -j $(THREADS) --top-module smoke_tb -Mdir $(SMOKE_DIR) -o smoke_tb $(SMOKE_SOURCES) > $(SMOKE_DIR)/build.log 2>&1 || (tail -n 30 $(SMOKE_DIR)/build.log; exit 1)
	$(SMOKE_DIR)/smoke_tb | tee $(SMOKE_DIR)/smoke.log
	grep -q "^SMOKE PASS" $(SMOKE_DIR)/smoke.log
