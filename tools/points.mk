# REGISTER POINTS
# Sign-off's register check leaves the CRC bits of the stamp stage to random
# cycles. Here the reference and the netlist are cut at their registers, which
# are paired by name, and eqcheck proves the next state of each of those bits
# and the pins of their clock gate. The netlist is not a prerequisite, so that
# this target never starts the flow.
POINTS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POINTS_DIR = $(LAYOUT_BUILD)/points
POINTS_BAD_DIR = $(LAYOUT_BUILD)/points_bad
POINTS_REGISTER := u_stamp.s3_flit
POINTS_BITS := 16:31
POINTS_WALL_S ?= 600
POINTS_SCRIPTS := tools/points/cut.py tools/points/verdict.py tools/points/job.yaml
POINTS_BAD_CASES = $(sort $(wildcard tests/cases/points$(LAYOUT_SUFFIX)_bad_*.sed))

# $(1) netlist, $(2) folder. Leaves the exit code of eqcheck in $(2)/status.
define points_proof
	test -f $(1) || { echo "points: no netlist $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in $(2)/ref
	$(SYNTH) ref --top $(TOP) -G FIFO_DEPTH=$(FIFO_DEPTH) $(RTL_DEFINES:%=-D %) $(SLOW_LIB_FILES:%=--lib %) --threads $(THREADS) \
	  --findings $(2)/ref/findings.txt -o $(2)/ref/ref.v $(EQCHECK_RTL) > $(2)/ref/ref.log 2>&1 \
	  || { tail -5 $(2)/ref/ref.log; exit 1; }
	$(PYTHON) tools/points/cut.py reference $(2)/ref/ref.v --top $(TOP) --register $(POINTS_REGISTER) \
	  --bits $(POINTS_BITS) $(SLOW_LIB_FILES:%=--lib %) --output $(2)/in/ref.v --manifest $(2)/manifest.json
	$(PYTHON) tools/points/cut.py netlist $(1) --manifest $(2)/manifest.json $(SLOW_LIB_FILES:%=--lib %) \
	  --output $(2)/in/net.v --leaves $(2)/leaves.txt
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(POINTS_WALL_S)|' tools/points/job.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && { timeout $$(( $(POINTS_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; tail -3 eqcheck.log; }
endef

.PHONY: equivalence-points equivalence-points-bad
equivalence-points: $(POINTS_SCRIPTS)
	$(call points_proof,$(POINTS_NETLIST),$(POINTS_DIR))
	$(PYTHON) tools/points/verdict.py $(POINTS_DIR)/report.json --manifest $(POINTS_DIR)/manifest.json \
	  --status $$(cat $(POINTS_DIR)/status) --expect proved | tee $(POINTS_DIR)/verdict.txt; exit $${PIPESTATUS[0]}

# Each bad case is a sed script for a copy of the netlist, with a line
# '# breaks POINT' that names the compare point it alters. It passes only when
# the proof finds a difference with a witness at that point.
equivalence-points-bad: $(POINTS_BAD_CASES:tests/cases/%.sed=$(POINTS_BAD_DIR)/%/verdict.txt)
	@test -n "$(POINTS_BAD_CASES)" || { echo "no bad point cases"; exit 1; }

$(POINTS_BAD_DIR)/%/verdict.txt: tests/cases/%.sed $(POINTS_SCRIPTS) FORCE
	test -f $(POINTS_NETLIST) || { echo "points: no netlist $(POINTS_NETLIST)"; exit 1; }
	mkdir -p $(POINTS_BAD_DIR)
	sed -f $< $(POINTS_NETLIST) > $(POINTS_BAD_DIR)/$*.v
	! cmp -s $(POINTS_NETLIST) $(POINTS_BAD_DIR)/$*.v || { echo "FAIL $*: the case changes nothing"; exit 1; }
	grep -q '^# breaks ' $< || { echo "FAIL $*: the case names no point"; exit 1; }
	$(call points_proof,$(POINTS_BAD_DIR)/$*.v,$(@D))
	$(PYTHON) tools/points/verdict.py $(@D)/report.json --manifest $(@D)/manifest.json \
	  --status $$(cat $(@D)/status) --expect differs --point "$$(sed -n 's/^# breaks //p' $<)" > $@.new; \
	  status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@
