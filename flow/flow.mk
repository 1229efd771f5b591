# LAYOUT THROUGH PLACEMENT
FLOW_WORK    = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kaimai_txs/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kaimai_txs/base
FLOW_NETLIST ?= $(BUILD)/synth/kaimai_txs.v
FLOW_SDC     ?= constraints/kaimai_txs.sdc
FLOW_THREADS = 8

# The recipes below come from the router's make include. Without it they would
# expand to nothing and pass, so each one checks for it first.
flow_tools = $(if $(flow_script),,$(error the router's make include is not loaded))

FLOW_SOURCES = $(addprefix flow/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl \
	scan_swap.tcl scan_stitch.tcl scan_trace.tcl layer_rc.tcl)
FLOW_VARS = WORK_HOME=$(FLOW_WORK) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: place place-checks place-checks-bad place-report picture check-floorplan \
	check-floorplan-bad hold-tag-dry-run place-netlist flow-script

place: $(FLOW_RESULTS)/3_place.def check-floorplan

# The stamp changes when another netlist or constraint file is named, which
# their dates alone would not show.
$(FLOW_WORK)/inputs: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(FLOW_NETLIST)) $(abspath $(FLOW_SDC))" | cmp -s - $@ \
	  || echo "$(abspath $(FLOW_NETLIST)) $(abspath $(FLOW_SDC))" > $@

FORCE:

$(FLOW_RESULTS)/3_place.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SOURCES) $(FLOW_WORK)/inputs
	$(flow_tools)
	$(call flow_stages,do-1_synth do-floorplan do-place)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	$(call flow_script,flow/check_place.tcl,3_6_checks)
	$(call flow_script,flow/report_place.tcl,3_7_report)

place-checks:
	$(flow_tools)
	$(call flow_script,flow/check_place.tcl,3_6_checks)

place-report:
	$(flow_tools)
	$(call flow_script,flow/report_place.tcl,3_7_report)

# PICTURE
PICTURE ?= doc/layout_placed.png

picture: $(PICTURE)

$(PICTURE): $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	$(flow_tools)
	$(call flow_picture,$<,$@)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	$(call flow_script,flow/check_floorplan.tcl,3_8_floorplan_check)

# Each bad case must make the check fail, or this target fails.
FLOOR_BAD_CASES = $(wildcard tests/cases/floorplan_bad_*.tcl)

check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	@test -n "$(FLOOR_BAD_CASES)" || { echo "no bad floorplan cases"; exit 1; }
	@for case in $(FLOOR_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if FLOOR_CASE=$(abspath .)/$$case \
	       $(call flow_script,flow/check_floorplan.tcl,3_9_$$name) >/dev/null 2>&1; then \
	    echo "FAIL $$name: the floorplan check passed a bad input"; exit 1; \
	  fi; \
	  grep -h "^Floorplan check: FAIL" $(FLOW_WORK)/logs/asap7/kaimai_txs/base/3_9_$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done

# Each bad constraint set must stop the placement checks at the constraints.
PLACE_BAD_CASES = unmatched untimed

$(FLOW_WORK)/cases/unmatched.sdc: $(FLOW_SDC) tests/cases/place_bad_unmatched.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(FLOW_WORK)/cases/untimed.sdc: $(FLOW_SDC) tests/cases/place_bad_untimed.sed
	mkdir -p $(@D)
	sed -f tests/cases/place_bad_untimed.sed $< > $@

place-checks-bad: $(PLACE_BAD_CASES:%=$(FLOW_WORK)/cases/%.sdc)
	$(flow_tools)
	@for case in $(PLACE_BAD_CASES); do \
	  if $(subst SDC_FILE=$(abspath $(FLOW_SDC)),SDC_FILE=$(FLOW_WORK)/cases/$$case.sdc,$(call flow_script,flow/check_place.tcl,3_9_place_$$case)) \
	       >/dev/null 2>&1; then \
	    echo "FAIL place_bad_$$case: the placement checks passed a bad input"; exit 1; \
	  fi; \
	  grep -h "^constraints:" $(FLOW_WORK)/logs/asap7/kaimai_txs/base/3_9_place_$$case.log \
	    || { echo "FAIL place_bad_$$case: the checks did not reach a verdict"; exit 1; }; \
	  echo "PASS place_bad_$$case: rejected"; \
	done

flow-script:
	$(flow_tools)
	$(call flow_script,$(FLOW_SCRIPT),$(FLOW_LOG))

# HOLD TAGS
# A dry run of the hold-buffer account on the placed design, where no hold
# repair has run yet: every buffer counts as new and nothing is written back.
hold-tag-dry-run: $(FLOW_RESULTS)/3_place.odb
	$(flow_tools)
	HOLD_TAG_DRY_RUN=1 $(call flow_script,flow/hold_tag.tcl,3_9_hold_tag)

# PLACED NETLIST
# The placed, scan-stitched netlist is the last netlist of this flow.
FLOW_PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

$(FLOW_PLACED_NETLIST): $(FLOW_RESULTS)/3_place.def

place-netlist: $(FLOW_PLACED_NETLIST)
