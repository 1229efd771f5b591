# UNIT TESTS
# Each bench is built on its own. The *_slow, *_corrupt, *_near, *_stage1,
# *_kept, *_early, *_preset, *_read, *_open, *_frozen, *_late and sram_*conflict runs feed a
# deliberate bad input and pass only when the check fails with the expected message.
TEST_DIR := $(BUILD)/tests
TEST_TIMEOUT := 10
TEST_RTL := rtl/txs_sched.v rtl/txs_wrr_arb.v rtl/txs_credit_pool.v \
  rtl/txs_replay.v rtl/txs_sram_1p.v rtl/txs_sram_1p_wide.v rtl/txs_stamp.v rtl/txs_clock_gate.v \
  rtl/txs_reset_sync.v rtl/txs_ingress.v rtl/txs_apb_regs.v rtl/txs_sync.v \
  rtl/txs_egress_fifo.v rtl/txs_gearbox.v \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_256x256.v tests/models/ICGx1_ASAP7_75t_L.v
TEST_BENCHES := tests/tb_credit_latency.sv tests/tb_core.sv tests/tb_sram_conflict.sv \
  tests/tb_reset_meta.sv tests/tb_clear_reset.sv tests/tb_fifo_reset.sv tests/tb_replay_wait.sv
# The whole block, for the benches at its ports.
BLOCK_RTL := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/models/*.v)) \
  tests/models/ICGx1_ASAP7_75t_L.v
TEST_FLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-LATCH

credit_latency_TOP := tb_credit_latency
credit_latency_slow_TOP := tb_credit_latency
credit_latency_slow_ARGS := -GRETURN_DELAY=2
credit_latency_slow_EXPECT := credit_to_grant 5 exceeds 4

nack_latency_TOP := tb_core
nack_latency_ARGS := -GTEST=0
nack_latency_slow_TOP := tb_core
nack_latency_slow_ARGS := -GTEST=0 -GOBSERVE_DELAY=1
nack_latency_slow_EXPECT := nack_to_fifo_write 9 exceeds 8

replay_data_TOP := tb_core
replay_data_ARGS := -GTEST=1
replay_data_corrupt_TOP := tb_core
replay_data_corrupt_ARGS := -GTEST=1 -GCORRUPT=1
replay_data_corrupt_EXPECT := replayed flit differs from the first one

window_limit_TOP := tb_core
window_limit_ARGS := -GTEST=2
window_limit_near_TOP := tb_core
window_limit_near_ARGS := -GTEST=2
window_limit_near_RTL := $(filter-out rtl/txs_replay.v,$(TEST_RTL)) $(TEST_DIR)/cases/txs_replay_near.v
window_limit_near_EXPECT := over the window of 192

sram_conflict_TOP := tb_sram_conflict
sram_conflict_EXPECT := Assertion failed in tb_sram_conflict.g_half.u_sram
sram_wide_conflict_TOP := tb_sram_conflict
sram_wide_conflict_ARGS := -GWIDE=1
sram_wide_conflict_EXPECT := Assertion failed in tb_sram_conflict.g_wide.u_sram

reset_meta_TOP := tb_reset_meta
reset_meta_stage1_TOP := tb_reset_meta
reset_meta_stage1_ARGS := -GEARLY_STAGE=1
reset_meta_stage1_EXPECT := while the ingress logic is in reset

clear_reset_TOP := tb_clear_reset
clear_reset_kept_TOP := tb_clear_reset
clear_reset_kept_ARGS := -GKEEP_COUNT=1
clear_reset_kept_EXPECT := counter not cleared by the core reset

timeout_grant_block_TOP := tb_core
timeout_grant_block_ARGS := -GTEST=3
timeout_grant_block_open_TOP := tb_core
timeout_grant_block_open_ARGS := -GTEST=3
timeout_grant_block_open_RTL := $(filter-out rtl/txs_replay.v,$(TEST_RTL)) $(TEST_DIR)/cases/replay_bad_expiry_open.v
timeout_grant_block_open_EXPECT := registered at the edge after the timer expiry

timeout_off_TOP := tb_core
timeout_off_ARGS := -GTEST=4
timeout_off_frozen_TOP := tb_core
timeout_off_frozen_ARGS := -GTEST=4
timeout_off_frozen_RTL := $(filter-out rtl/txs_replay.v,$(TEST_RTL)) $(TEST_DIR)/cases/replay_bad_timer_freeze.v
timeout_off_frozen_EXPECT := took effect, expected 300

fifo_reset_TOP := tb_fifo_reset
fifo_reset_1ghz_TOP := tb_fifo_reset
fifo_reset_1ghz_ARGS := -GCORE_PERIOD=1000.0
fifo_reset_early_TOP := tb_fifo_reset
fifo_reset_early_RTL := $(filter-out rtl/txs_egress_fifo.v,$(TEST_RTL)) $(TEST_DIR)/cases/fifo_bad_early_clear.v
fifo_reset_early_EXPECT := stale flit started on the idle sublink after the core reset
fifo_reset_preset_TOP := tb_fifo_reset
fifo_reset_preset_RTL := $(filter-out rtl/txs_egress_fifo.v,$(TEST_RTL)) $(TEST_DIR)/cases/fifo_bad_hold_preset.v
fifo_reset_preset_EXPECT := stale flit started on the idle sublink after the core reset, tx_clk 3016.6 ps
fifo_reset_read_TOP := tb_fifo_reset
fifo_reset_read_RTL := $(filter-out rtl/txs_egress_fifo.v,$(TEST_RTL)) $(TEST_DIR)/cases/fifo_bad_read_clear.v
fifo_reset_read_EXPECT := fifo_free pulse for a slot freed by the tx reset

replay_wait_TOP := tb_replay_wait
replay_wait_RTL := $(BLOCK_RTL)
replay_wait_late_TOP := tb_replay_wait
replay_wait_late_RTL := $(filter-out rtl/txs_replay.v,$(BLOCK_RTL)) $(TEST_DIR)/cases/replay_bad_late_reset.v
replay_wait_late_EXPECT := cycles after the lone fresh flit, expected 3

UNIT_PASS := credit_latency nack_latency replay_data window_limit reset_meta clear_reset \
  timeout_grant_block timeout_off fifo_reset fifo_reset_1ghz replay_wait
UNIT_FAIL := credit_latency_slow nack_latency_slow replay_data_corrupt window_limit_near sram_conflict sram_wide_conflict \
  reset_meta_stage1 clear_reset_kept timeout_grant_block_open timeout_off_frozen \
  fifo_reset_early fifo_reset_preset fifo_reset_read replay_wait_late

test: $(UNIT_PASS:%=$(TEST_DIR)/%/pass) $(UNIT_FAIL:%=$(TEST_DIR)/%/fail)
	@grep -h "^LATENCY" $(UNIT_PASS:%=$(TEST_DIR)/%/run.log)
	@echo "tests: $(words $^) passed, 0 failed"

.PRECIOUS: $(TEST_DIR)/%/sim

$(TEST_DIR)/%/sim: $(TEST_BENCHES) $(TEST_RTL) tests/tests.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(TEST_FLAGS) --top-module $($*_TOP) $($*_ARGS) -Mdir $(@D) -o sim \
	  tests/$($*_TOP).sv $(or $($*_RTL),$(TEST_RTL)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The replay unit with its window closing one grant late, from a sed case.
$(TEST_DIR)/window_limit_near/sim: $(TEST_DIR)/cases/txs_replay_near.v

$(TEST_DIR)/cases/txs_replay_near.v: rtl/txs_replay.v tests/cases/replay_bad_near_limit.sed
	mkdir -p $(@D)
	sed -f tests/cases/replay_bad_near_limit.sed $< > $@
	! cmp -s $< $@ || { echo "replay_bad_near_limit: the case changes nothing"; exit 1; }

# Replay unit copies with one timer fix reverted, from the sed cases.
$(TEST_DIR)/timeout_grant_block_open/sim: $(TEST_DIR)/cases/replay_bad_expiry_open.v
$(TEST_DIR)/timeout_off_frozen/sim: $(TEST_DIR)/cases/replay_bad_timer_freeze.v

# A replay unit copy whose first read no longer waits for a grant one cycle older.
$(TEST_DIR)/replay_wait_late/sim: $(TEST_DIR)/cases/replay_bad_late_reset.v

# The benches at the block's ports read every RTL file.
$(TEST_DIR)/replay_wait/sim $(TEST_DIR)/replay_wait_late/sim: $(BLOCK_RTL)

$(TEST_DIR)/cases/replay_bad_%.v: rtl/txs_replay.v tests/cases/replay_bad_%.sed
	mkdir -p $(@D)
	sed -f tests/cases/replay_bad_$*.sed $< > $@
	! cmp -s $< $@ || { echo "replay_bad_$*: the case changes nothing"; exit 1; }

# Egress FIFO copies with one part of the pair rule reverted, from the sed cases.
$(TEST_DIR)/fifo_reset_early/sim: $(TEST_DIR)/cases/fifo_bad_early_clear.v
$(TEST_DIR)/fifo_reset_preset/sim: $(TEST_DIR)/cases/fifo_bad_hold_preset.v
$(TEST_DIR)/fifo_reset_read/sim: $(TEST_DIR)/cases/fifo_bad_read_clear.v

$(TEST_DIR)/cases/fifo_bad_%.v: rtl/txs_egress_fifo.v tests/cases/fifo_bad_%.sed
	mkdir -p $(@D)
	sed -f tests/cases/fifo_bad_$*.sed $< > $@
	! cmp -s $< $@ || { echo "fifo_bad_$*: the case changes nothing"; exit 1; }

$(TEST_DIR)/%/pass: $(TEST_DIR)/%/sim
	rm -f $@
	timeout $(TEST_TIMEOUT) $< > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; echo "$*: FAILED"; exit 1; }
	grep -q "^$($*_TOP): pass" $(@D)/run.log || { echo "$*: no pass line"; exit 1; }
	touch $@

# Exit codes from 124 up are a time-out or a signal, never the expected failure.
$(TEST_DIR)/%/fail: $(TEST_DIR)/%/sim
	rm -f $@
	timeout $(TEST_TIMEOUT) $< > $(@D)/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -ge 124 ]; then \
	    tail -20 $(@D)/run.log; echo "$*: exit $$status, expected a failed check"; exit 1; fi
	grep -q -F "$($*_EXPECT)" $(@D)/run.log || { tail -20 $(@D)/run.log; echo "$*: wrong failure"; exit 1; }
	@echo "$*: failed as expected ($($*_EXPECT))"
	touch $@
