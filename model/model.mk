# MURPHI MODELS
# Each run is a model with some constants changed, and the result it must give:
# pass, or the text of the check that must fail.

RUMUR ?= rumur
MODEL_OUT := $(BUILD)/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

MODEL_RUNS := messages messages_window6 messages_window7 \
              pipeline pipeline_write_back pipeline_nack_late pipeline_timeout_late pipeline_slow_start

messages_source := txs_messages
messages_set :=
messages_expect := pass

messages_window6_source := txs_messages
messages_window6_set := WINDOW=6
messages_window6_expect := old flit taken as new

messages_window7_source := txs_messages
messages_window7_set := WINDOW=7
messages_window7_expect := old flit taken as new

pipeline_source := txs_pipeline
pipeline_set :=
pipeline_expect := pass

pipeline_write_back_source := txs_pipeline
pipeline_write_back_set := WRITE_BACK_REPLAYS=1
pipeline_write_back_expect := replay buffer read and written in one cycle

pipeline_nack_late_source := txs_pipeline
pipeline_nack_late_set := NACK_BLOCKS_GRANT=0
pipeline_nack_late_expect := replay buffer read and written in one cycle

pipeline_timeout_late_source := txs_pipeline
pipeline_timeout_late_set := TIMEOUT_BLOCKS_GRANT=0
pipeline_timeout_late_expect := replay buffer read and written in one cycle

pipeline_slow_start_source := txs_pipeline
pipeline_slow_start_set := START_WAIT=3
pipeline_slow_start_expect := NACK to replayed FIFO write over bound

model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).ok)
	@echo "model: all $(words $(MODEL_RUNS)) runs gave their expected result"

$(MODEL_OUT)/%.ok: model/model.mk model/txs_messages.m model/txs_pipeline.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)
	rm -f $@
	cp model/$($*_source).m $(MODEL_OUT)/$*.m
	@for setting in $($*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_OUT)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_OUT)/$*.m || { echo "model: $*: constant $$name not set" >&2; exit 1; }; \
	done
	$(RUMUR) --threads $(THREADS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	echo "model: $* exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.log)"; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ "$($*_expect)" = pass ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "model: $* failed, see $(MODEL_OUT)/$*.log" >&2; exit 1; }; \
	else \
	  [ $$status -ne 0 ] && grep -q 'failed: .*$($*_expect)' $(MODEL_OUT)/$*.log || { echo "model: $* did not fail with '$($*_expect)', see $(MODEL_OUT)/$*.log" >&2; exit 1; }; \
	fi
	touch $@
