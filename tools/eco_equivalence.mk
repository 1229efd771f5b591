# ECO EQUIVALENCE
# The ECO's final netlist against the base's, registers paired by name. Only the
# D inputs of the five event counters may differ. eqcheck names the points of a
# failed comparison only in part, so the counter D pins are cut for one proof of
# all other points, and each counter bit's D cone is compared on its own. The
# netlists are not prerequisites, so that the target never starts the flow.
ECO_BASE_NETLIST ?= $(or $(BASE_RESULTS),$(FLOW_RESULTS))/6_final.v
ECO_NETLIST ?= $(FLOW_WORK)/results/asap7/kaimai_txs/eco/6_final.v
ECO_EQUIVALENCE_DIR := $(BUILD)/eco_equivalence
ECO_EQUIVALENCE_BAD_DIR := $(BUILD)/eco_equivalence_bad
ECO_COUNTERS := u_ingress.cnt_vc_mismatch u_replay.cnt_ack_ignored u_replay.cnt_nack_ignored \
	u_replay.cnt_replay u_replay.cnt_timeout
ECO_COUNTER_WIDTH := 16
ECO_CLOCKS := core_clk tx_clk pclk
ECO_PROOF_WALL_S ?= 900
ECO_BIT_WALL_S ?= 120
# A bit run holds about one and a half cores, as the certificate checker runs
# beside the search, so two run side by side within the four threads.
ECO_BIT_JOBS ?= 2
ECO_SCRIPTS := tools/eco_equivalence/cut.py tools/eco_equivalence/verdict.py tools/eco_equivalence/job.yaml \
	tools/points/cut.py
ECO_BAD_CASES = $(sort $(wildcard tests/cases/eco_equivalence_bad_*.sed))

# $(1) job folder, $(2) threads, $(3) wall budget, $(4) extra sed expression
eco_job = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(ECO_CLOCKS:%='%'))|" \
	-e 's|@THREADS@|$(2)|' -e 's|@WALL@|$(3)|' -e 's|@DIFFERENCES@|1000|' $(4) tools/eco_equivalence/job.yaml > $(1)/job.yaml

# A time-out or crash leaves no report, and the verdict fails on it.
eco_run = cd $$(realpath $(1)) && { timeout $$(( $(2) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }

# $(1) base netlist, $(2) ECO netlist, $(3) folder
define eco_equivalence_runs
	test -f $(1) || { echo "ECO equivalence: FAIL no base netlist $(1)"; exit 1; }
	test -f $(2) || { echo "ECO equivalence: FAIL no ECO netlist $(2)"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)
	@$(PYTHON) tools/eco_equivalence/cut.py --base $(1) --eco $(2) --top $(TOP) $(ECO_COUNTERS:%=--counter %) \
	  --width $(ECO_COUNTER_WIDTH) $(SLOW_LIB_FILES:%=--lib %) --output $(3)

	@$(call eco_job,$(3)/proof,$(THREADS),$(ECO_PROOF_WALL_S))
	$(call eco_run,$(3)/proof,$(ECO_PROOF_WALL_S))

	@# The sweep names every point left when the proof did not pass.
	@if test "$$(cat $(3)/proof/status)" != 0; then \
	  mkdir -p $(3)/sweep && cp -r $(3)/proof/in $(3)/sweep/in && \
	  $(call eco_job,$(3)/sweep,$(THREADS),$(ECO_PROOF_WALL_S),-e '$$a search: points') && \
	  $(call eco_run,$(3)/sweep,$(ECO_PROOF_WALL_S)); \
	fi

	@# Bit cones have no clock.
	@for folder in $(3)/bits/*; do $(call eco_job,$$folder,1,$(ECO_BIT_WALL_S),-e '/^clock:/d') || exit 1; done
	ls -d $(3)/bits/* | xargs -P $(ECO_BIT_JOBS) -I {} sh -c '$(call eco_run,{},$(ECO_BIT_WALL_S))'
endef

.PHONY: equivalence-eco equivalence-eco-bad
equivalence-eco: $(ECO_SCRIPTS)
	$(call eco_equivalence_runs,$(ECO_BASE_NETLIST),$(ECO_NETLIST),$(ECO_EQUIVALENCE_DIR))
	$(PYTHON) tools/eco_equivalence/verdict.py $(ECO_EQUIVALENCE_DIR) | tee $(ECO_EQUIVALENCE_DIR)/verdict.txt; \
	  exit $${PIPESTATUS[0]}

# Each bad case is a sed script for a copy of the ECO netlist, with a line
# '# expect missing REGISTER[BIT]' or '# expect extra POINT'. It passes only
# when the check fails for that reason alone.
equivalence-eco-bad: $(ECO_BAD_CASES:tests/cases/%.sed=$(ECO_EQUIVALENCE_BAD_DIR)/%/case.txt)
	@test -n "$(ECO_BAD_CASES)" || { echo "no bad ECO cases"; exit 1; }

$(ECO_EQUIVALENCE_BAD_DIR)/%/case.txt: tests/cases/%.sed $(ECO_SCRIPTS) FORCE
	test -f $(ECO_NETLIST) || { echo "FAIL $*: no ECO netlist $(ECO_NETLIST)"; exit 1; }
	mkdir -p $(ECO_EQUIVALENCE_BAD_DIR)
	sed -f $< $(ECO_NETLIST) > $(ECO_EQUIVALENCE_BAD_DIR)/$*.v
	! cmp -s $(ECO_NETLIST) $(ECO_EQUIVALENCE_BAD_DIR)/$*.v || { echo "FAIL $*: the case changes nothing"; exit 1; }
	grep -q -E '^# expect (missing|extra) ' $< || { echo "FAIL $*: the case expects nothing"; exit 1; }
	$(call eco_equivalence_runs,$(ECO_BASE_NETLIST),$(ECO_EQUIVALENCE_BAD_DIR)/$*.v,$(@D))
	$(PYTHON) tools/eco_equivalence/verdict.py $(@D) --expect "$$(sed -n 's/^# expect //p' $<)" > $@.new; \
	  status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@
