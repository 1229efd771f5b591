# LAYOUT
# One layout serves both speed grades. It is built under the constraints of
# the 1 GHz grade (LAYOUT_SDC) and judged under each grade's configuration,
# chosen by GRADE. The flow's stages and their parasitics runs always use the
# layout's own configuration, so a check under the other grade redoes none.
FLOW_WORK     = $(abspath $(LAYOUT_BUILD))/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/kaimai_txs/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/kaimai_txs/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/kaimai_txs/$(FLOW_VARIANT)
FLOW_FINAL    = $(FLOW_WORK)/final
FLOW_NETLIST ?= $(SYNTH_NETLIST)

GRADES         = 1ghz 850
GRADE         ?= 1ghz
grade_config   = signoff/$(TOP)$(LAYOUT_SUFFIX)$(if $(filter 850,$(1)),,_$(1)).toml
LAYOUT_CONFIG  = $(call grade_config,1ghz)
SIGNOFF_CONFIG = $(call grade_config,$(GRADE))
FLOW_SDC     ?= $(LAYOUT_SDC)
FLOW_SHIFT_SDC ?= $(LAYOUT_SHIFT_SDC)
# The standard block and the compact derivative are built at 8 threads, which
# their held DEF digests need, and the ram256 derivative at 7 beside one of
# them, within 15 cores.
FLOW_THREADS = $(if $(RAM256),7,8)
VIEWS        = $(LAYOUT_BUILD)/views

# The recipes below come from the router's make include. Without it they would
# expand to nothing and pass, so each one checks for it first.
flow_tools = $(if $(flow_script),,$(error the router's make include is not loaded))

FLOW_SOURCES = $(addprefix flow/,config.mk layout_$(LAYOUT).mk floorplan.tcl macros.tcl pins.tcl pdn.tcl \
	scan_swap.tcl scan_stitch.tcl scan_trace.tcl layer_rc.tcl spare_plan.tcl spares.tcl \
	port_buffers.tcl post_global_place.tcl)
FLOW_VARS = WORK_HOME=$(FLOW_WORK) \
	LAYOUT=$(LAYOUT) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	FUNC_SDC=$(abspath $(FLOW_SDC)) \
	SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
	LAYOUT_REPLAY_MACRO=$(REPLAY_MACRO) \
	LAYOUT_REPLAY_COUNT=$(REPLAY_COUNT) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: place place-checks place-checks-bad place-report picture picture-routed check-floorplan \
	check-floorplan-bad hold-tag-dry-run place-netlist flow-script

place: $(FLOW_RESULTS)/3_place.def check-floorplan

# The stamp changes when another netlist or constraint file is named, which
# their dates alone would not show.
$(FLOW_WORK)/inputs: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(FLOW_NETLIST)) $(abspath $(FLOW_SDC))" | cmp -s - $@ \
	  || echo "$(abspath $(FLOW_NETLIST)) $(abspath $(FLOW_SDC))" > $@

$(FLOW_RESULTS)/3_place.odb: $(call stamps,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SOURCES) $(FLOW_WORK)/inputs)
	$(flow_tools)
	$(call flow_stages,do-1_synth do-floorplan do-place)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb $(call stamps,flow/check_place.tcl flow/report_place.tcl)
	$(flow_tools)
	$(call flow_script,flow/check_place.tcl,3_6_checks)
	$(call flow_script,flow/report_place.tcl,3_7_report)

place-checks:
	$(flow_tools)
	$(call flow_script,flow/check_place.tcl,3_6_checks)

place-report:
	$(flow_tools)
	$(call flow_script,flow/report_place.tcl,3_7_report)

# PICTURES
# One of the placement, and one of the routed layout from the final DEF.
PICTURE        ?= doc/layout$(LAYOUT_SUFFIX)_placed.png
ROUTED_PICTURE ?= doc/layout$(LAYOUT_SUFFIX).png

picture: $(PICTURE)

picture-routed: $(ROUTED_PICTURE)

$(PICTURE): $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	$(flow_tools)
	$(call flow_picture,$<,$@)

$(ROUTED_PICTURE): $(FLOW_FINAL)/kaimai_txs.def flow/picture.tcl
	$(flow_tools)
	PICTURE_WIDTH=1000 $(call flow_picture,$<,$@)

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
	  grep -h "^Floorplan check: FAIL" $(FLOW_LOGS)/3_9_$$name.log \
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
	  grep -h "^constraints:" $(FLOW_LOGS)/3_9_place_$$case.log \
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

# CLOCK TREE
CTS_SOURCES = $(addprefix flow/,route_config.mk pre_cts.tcl post_cts.tcl clock_sinks.tcl \
	hold_tag.tcl scan_trace.tcl scan_restitch.tcl)

.PHONY: cts route gds
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(call stamps,$(FLOW_RESULTS)/3_place.def $(CTS_SOURCES) $(FLOW_SHIFT_SDC))
	$(flow_tools)
	$(call flow_stages,do-cts)

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb

# The first global route's guides are kept for the guide-density report.
$(FLOW_RESULTS)/5_route.odb: $(call stamps,$(FLOW_RESULTS)/4_cts.odb flow/pre_global_route.tcl)
	$(flow_tools)
	$(call flow_stages,do-route)
	cp $(FLOW_RESULTS)/route.guide $(FLOW_RESULTS)/5_1_route.guide

# FINISH AND GDS
# Sign-off reads the final DEF and GDS from FLOW_FINAL.

gds: $(FLOW_FINAL)/kaimai_txs.gds $(FLOW_FINAL)/kaimai_txs.def

# The cell LEFs that hold the decaps, for flow/decap_conflicts.py.
DECAP_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

# HOLD ECO
# Sign-off times the ports against the mean clock arrival on extracted wires,
# which the repair after the tree could only estimate. The routed, filled
# database is trimmed of the hold cells that no mode needs and then gets hold
# buffers where it still misses, each step judged on sign-off's own
# extraction of the layout in front of it. The via pair repair then mends the
# pins where the router landed two vias, the decaps that cover signal M1 give
# way to plain fillers, and the final report is written from the result under
# the name that it reads.
ECO_SOURCES = $(addprefix flow/,decap_conflicts.py decap_swap.tcl route_clean.tcl route_config.mk eco_hold.tcl hold_tag.tcl scan_trace.tcl layer_rc.tcl pre_global_route.tcl \
	hold_trim.tcl hold_buffers.tcl clock_sinks.tcl write_stage_def.tcl eco_vias.tcl via_pairs.tcl) $(LAYOUT_CONFIG)

# SIGN-OFF PARASITICS OF A STAGE
# $(call stage_parasitics,DB,TAG) writes the DEF of the database and leaves
# sign-off's SPEF of each corner in $(PARASITICS_WORK)/TAG/parasitics. A run
# takes about three minutes.
PARASITICS_WORK = $(FLOW_WORK)/parasitics
stage_parasitics = mkdir -p $(PARASITICS_WORK) \
	&& STAGE_DB=$(1) STAGE_DEF=$(PARASITICS_WORK)/$(2).def \
	  $(call flow_script,flow/write_stage_def.tcl,$(2)_def) > /dev/null \
	&& signoff run $(LAYOUT_CONFIG) --only parasitics -j $(FLOW_THREADS) \
	  -D layout_def=$(PARASITICS_WORK)/$(2).def --out $(PARASITICS_WORK)/$(2) > $(PARASITICS_WORK)/$(2).log 2>&1 \
	&& for spef_corner in SS TT FF; do \
	  test -s $(PARASITICS_WORK)/$(2)/parasitics/$$spef_corner.spef \
	    || { echo "$(2): sign-off wrote no $$spef_corner parasitics"; exit 1; }; \
	done \
	&& echo "Parasitics: $(2) extracted by sign-off"

# The SPEF of a corner of the flow in a folder of stage_parasitics.
corner_spef = $(1)/parasitics/$$(case $(2) in fast) echo FF;; typical) echo TT;; *) echo SS;; esac).spef

# HOLD TRIM
# Surveys at three corners, a removal that keeps the cells named in the keep
# list, and a timing of the result at each corner. A cell of a removal on the
# path of an endpoint that then misses the margin, where the routed database
# did not, joins the keep list, and the removal is made again from the routed
# database. A new miss on no removed cell comes from the rerouting of nearby
# nets and is left to the ECO, which judges the next extraction. After three
# rounds with new misses on removed cells the routed database goes on as it
# was. The folder of the parasitics that fit the result is left in
# 6_2_trim_parasitics.txt.
TRIM_CORNERS = fast typical slow
trim_session = TRIM_KEEP=$(FLOW_RESULTS)/6_2_trim_keep.txt \
	$(call flow_script,flow/hold_trim.tcl,$(1))

define hold_trim
	@rm -f $(FLOW_RESULTS)/6_2_trim_*.txt && touch $(FLOW_RESULTS)/6_2_trim_keep.txt
	@cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_2_trim_input.odb
	@$(call stage_parasitics,6_2_trim_input.odb,6_2_trim_input)
	@for corner in $(TRIM_CORNERS); do \
	  TRIM_PHASE=survey TRIM_CORNER=$$corner TRIM_INPUT=$(FLOW_RESULTS)/6_2_trim_input.odb \
	    TRIM_SPEF=$(call corner_spef,$(PARASITICS_WORK)/6_2_trim_input,$$corner) \
	    $(call trim_session,6_2_trim_survey_$$corner) || exit 1; \
	done
	@echo "" > $(FLOW_RESULTS)/6_2_trim_removed.txt
	@for corner in $(TRIM_CORNERS); do \
	  TRIM_PHASE=verify TRIM_CORNER=$$corner TRIM_INPUT=$(FLOW_RESULTS)/6_2_trim_input.odb \
	    TRIM_SPEF=$(call corner_spef,$(PARASITICS_WORK)/6_2_trim_input,$$corner) \
	    $(call trim_session,6_2_trim_before_$$corner) || exit 1; \
	  mv $(FLOW_RESULTS)/6_2_trim_verify_$$corner.txt $(FLOW_RESULTS)/6_2_trim_before_$$corner.txt; \
	done
	@kept=0; \
	for round in 1 2 3; do \
	  TRIM_PHASE=apply TRIM_INPUT=$(FLOW_RESULTS)/6_2_trim_input.odb TRIM_OUTPUT=$(FLOW_RESULTS)/6_2_trim.odb \
	    $(call trim_session,6_2_trim_apply_$$round) || exit 1; \
	  $(call stage_parasitics,6_2_trim.odb,6_2_trim_$$round) || exit 1; \
	  new=0; \
	  for corner in $(TRIM_CORNERS); do \
	    TRIM_PHASE=verify TRIM_CORNER=$$corner TRIM_INPUT=$(FLOW_RESULTS)/6_2_trim.odb \
	      TRIM_SPEF=$(call corner_spef,$(PARASITICS_WORK)/6_2_trim_$$round,$$corner) \
	      $(call trim_session,6_2_trim_verify_$${corner}_$$round) || exit 1; \
	    cut -d' ' -f2,3 $(FLOW_RESULTS)/6_2_trim_before_$$corner.txt | sort > $(FLOW_RESULTS)/6_2_trim_old.txt; \
	    while read -r word mode end slack blamed; do \
	      grep -q -x -F "$$mode $$end" $(FLOW_RESULTS)/6_2_trim_old.txt && continue; \
	      if [ -z "$$blamed" ]; then \
	        echo "Hold trim: round $$round, $$corner: $$mode $$end at $$slack ps, on no removed cell, left to the ECO"; \
	        continue; \
	      fi; \
	      new=$$((new + 1)); echo "Hold trim: round $$round, $$corner: $$mode $$end at $$slack ps, on $$blamed"; \
	      for cell in $$blamed; do echo $$cell >> $(FLOW_RESULTS)/6_2_trim_keep.txt; done; \
	    done < $(FLOW_RESULTS)/6_2_trim_verify_$$corner.txt; \
	  done; \
	  grep -h "^Hold trim:" $(FLOW_LOGS)/6_2_trim_apply_$$round.log; \
	  echo "Hold trim: round $$round, $$new new endpoints under the margin"; \
	  if [ $$new -eq 0 ]; then kept=1; echo $(PARASITICS_WORK)/6_2_trim_$$round > $(FLOW_RESULTS)/6_2_trim_parasitics.txt; break; fi; \
	done; \
	if [ $$kept -eq 0 ]; then \
	  echo "Hold trim: no removal kept, the routed database goes on unchanged"; \
	  cp $(FLOW_RESULTS)/6_2_trim_input.odb $(FLOW_RESULTS)/6_2_trim.odb; \
	  echo $(PARASITICS_WORK)/6_2_trim_input > $(FLOW_RESULTS)/6_2_trim_parasitics.txt; \
	fi
endef

# ECO ROUNDS
# A round times its start at the fast, typical and slow corners in turn, each
# session on the start's parasitics, and the next round starts from a new
# extraction. Rounds end when one adds nothing, so that the last extraction
# is judged at every corner with no endpoint under the margin.
ECO_ROUNDS = 1 2 3 4
ECO_CORNERS = fast typical slow
ECO_LOGS = $(FLOW_LOGS)

define hold_eco
	@cp $(FLOW_RESULTS)/6_2_trim.odb $(FLOW_RESULTS)/6_3_eco_0.odb
	@parasitics=$$(cat $(FLOW_RESULTS)/6_2_trim_parasitics.txt); \
	clean=0; \
	for round in $(ECO_ROUNDS); do \
	  input=6_3_eco_$$((round - 1)).odb; \
	  added=0; \
	  for corner in $(ECO_CORNERS); do \
	    ECO_ROUND=$$round ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=6_3_eco_$${round}_$$corner.odb \
	      ECO_SPEF=$(call corner_spef,$$parasitics,$$corner) \
	      $(call flow_script,flow/eco_hold.tcl,6_3_eco_$${round}_$$corner) || exit 1; \
	    count=$$(sed -n "s/^Hold ECO: round $$round at $$corner, \([0-9]*\) buffers.*/\1/p" \
	      $(ECO_LOGS)/6_3_eco_$${round}_$$corner.log); \
	    test -n "$$count" || { echo "Hold ECO: no count in 6_3_eco_$${round}_$$corner.log"; exit 1; }; \
	    added=$$((added + count)); \
	    input=6_3_eco_$${round}_$$corner.odb; \
	  done; \
	  cp $(FLOW_RESULTS)/$$input $(FLOW_RESULTS)/6_3_eco_$$round.odb; \
	  echo "Hold ECO: round $$round, $$added buffers"; \
	  if [ $$added -eq 0 ]; then clean=1; break; fi; \
	  $(call stage_parasitics,6_3_eco_$$round.odb,6_3_eco_$$round) || exit 1; \
	  parasitics=$(PARASITICS_WORK)/6_3_eco_$$round; \
	done; \
	if [ $$clean -eq 0 ]; then echo "Hold ECO: the last round still added buffers, and no round judged them"; fi; \
	cp $(FLOW_RESULTS)/6_3_eco_$$round.odb $(FLOW_RESULTS)/6_3_eco.odb
endef

# A removal chosen with a margin of -30 ps must leave endpoints under the
# margin on the path of a removed cell, which the verify step must find.
TRIM_BAD_WORK    = $(abspath $(LAYOUT_BUILD))/trim_bad
TRIM_BAD_RESULTS = $(TRIM_BAD_WORK)/results/asap7/kaimai_txs/$(FLOW_VARIANT)

.PHONY: hold-trim-bad
hold-trim-bad: $(FLOW_RESULTS)/6_final.odb
	$(flow_tools)
	rm -rf $(TRIM_BAD_WORK) && mkdir -p $(TRIM_BAD_RESULTS)
	cp $(FLOW_RESULTS)/6_2_trim_survey_*.txt $(FLOW_RESULTS)/6_2_trim_before_fast.txt $(TRIM_BAD_RESULTS)/
	TRIM_PHASE=apply TRIM_MARGIN=-30 TRIM_KEEP=$(TRIM_BAD_RESULTS)/keep.txt \
	  TRIM_INPUT=$(FLOW_RESULTS)/6_2_trim_input.odb TRIM_OUTPUT=$(TRIM_BAD_RESULTS)/6_2_trim.odb \
	  $(call pnr_session,$(TRIM_BAD_WORK),flow/hold_trim.tcl,trim_bad_apply) > /dev/null 2>&1
	$(call stage_parasitics,$(TRIM_BAD_RESULTS)/6_2_trim.odb,trim_bad)
	TRIM_PHASE=verify TRIM_CORNER=fast TRIM_KEEP=$(TRIM_BAD_RESULTS)/keep.txt \
	  TRIM_INPUT=$(TRIM_BAD_RESULTS)/6_2_trim.odb TRIM_SPEF=$(PARASITICS_WORK)/trim_bad/parasitics/FF.spef \
	  $(call pnr_session,$(TRIM_BAD_WORK),flow/hold_trim.tcl,trim_bad_verify) > /dev/null 2>&1
	@grep -h "^Hold trim:" $(TRIM_BAD_WORK)/logs/asap7/kaimai_txs/$(FLOW_VARIANT)/trim_bad_*.log
	@cut -d' ' -f2,3 $(TRIM_BAD_RESULTS)/6_2_trim_before_fast.txt | sort > $(TRIM_BAD_RESULTS)/old.txt; \
	found=0; \
	while read -r word mode end slack blamed; do \
	  grep -q -x -F "$$mode $$end" $(TRIM_BAD_RESULTS)/old.txt && continue; \
	  test -n "$$blamed" && found=$$((found + 1)); \
	done < $(TRIM_BAD_RESULTS)/6_2_trim_verify_fast.txt; \
	if [ $$found -gt 0 ]; then echo "PASS trim_bad_margin: rejected: $$found new endpoints under the margin on removed cells"; \
	else echo "FAIL trim_bad_margin: the verify step found no new miss on a removed cell"; exit 1; fi

$(FLOW_RESULTS)/6_final.odb: $(call stamps,$(FLOW_RESULTS)/5_route.odb $(ECO_SOURCES))
	$(flow_tools)
	$(call flow_stages,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(hold_trim)
	$(hold_eco)
	ECO_INPUT=6_3_eco.odb ECO_OUTPUT=6_4_vias.odb $(call flow_script,flow/eco_vias.tcl,6_4_vias)
	@grep -h "^Via pairs:" $(ECO_LOGS)/6_4_vias.log
	STAGE_DB=6_4_vias.odb STAGE_DEF=$(FLOW_RESULTS)/6_5_decaps_input.def \
	  $(call flow_script,flow/write_stage_def.tcl,6_5_decaps_def) > /dev/null
	$(PYTHON) flow/decap_conflicts.py $(FLOW_RESULTS)/6_5_decaps_input.def $(DECAP_LEFS) > $(FLOW_RESULTS)/6_5_decaps.txt
	DECAP_LIST=$(FLOW_RESULTS)/6_5_decaps.txt ECO_INPUT=6_4_vias.odb ECO_OUTPUT=6_5_decaps.odb \
	  $(call flow_script,flow/decap_swap.tcl,6_5_decaps)
	@grep -h "^Decaps:" $(ECO_LOGS)/6_5_decaps.log
	cp $(FLOW_RESULTS)/6_5_decaps.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(call flow_stages,do-6_report)

.PHONY: hold-eco
hold-eco: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.gds: $(call stamps,$(FLOW_RESULTS)/6_final.odb)
	$(flow_tools)
	$(call flow_stages,do-gds)

$(FLOW_FINAL)/kaimai_txs.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(FLOW_FINAL)/kaimai_txs.def: $(call stamps,$(FLOW_RESULTS)/6_final.odb flow/write_final.tcl)
	$(flow_tools)
	mkdir -p $(@D)
	FINAL_DEF=$@ $(call flow_script,flow/write_final.tcl,6_9_final_def)

# OWN CHECKS ON THE ROUTED DESIGN
# Insertion and skew, the hold-buffer account, the SLVT share and utilization,
# each at the corners that it is judged at, one corner a session. The account
# takes one mode a session as well. All of them read sign-off's parasitics of
# the corner, which the hand-off views copy.
MEASURE_CORNERS = slow typical fast
MEASURE_MODES   = func shift shift_free
MEASURE_LOGS    = $(FLOW_LOGS)
MEASURE_VERDICT = ^(Clock check|Hold account|Cell check).*: (PASS|FAIL)

.PHONY: own-checks own-checks-bad hold-account
own-checks: $(FLOW_RESULTS)/6_final.odb $(addprefix $(VIEWS)/kaimai_txs_,ss.spef tt.spef ff.spef)
	$(flow_tools)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  case $$corner in slow) spef=ss;; typical) spef=tt;; fast) spef=ff;; esac; \
	  MEASURE_CORNER=$$corner MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$spef.spef \
	    $(call flow_script,flow/measure_clocks.tcl,7_clocks_$$corner) > /dev/null 2>&1 || status=1; \
	  for mode in $(MEASURE_MODES); do \
	    MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$spef.spef \
	      $(call flow_script,flow/measure_hold.tcl,7_hold_$${mode}_$$corner) > /dev/null 2>&1 || status=1; \
	  done; \
	  for log in 7_clocks_$$corner $(MEASURE_MODES:%=7_hold_%_$$corner); do \
	    cat $(FLOW_REPORTS)/$$log.rpt 2>/dev/null; \
	    grep -h -E "$(MEASURE_VERDICT)" $(MEASURE_LOGS)/$$log.log || { echo "$$log: no verdict"; status=1; }; \
	  done; \
	done; \
	MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_ss.spef \
	  $(call flow_script,flow/measure_cells.tcl,7_cells) > /dev/null 2>&1 || status=1; \
	cat $(FLOW_REPORTS)/7_cells.rpt 2>/dev/null; \
	grep -h -E "$(MEASURE_VERDICT)" $(MEASURE_LOGS)/7_cells.log || { echo "cells: no verdict"; status=1; }; \
	exit $$status

# Each bad case tightens one limit of one check or breaks the loaded design,
# and the check must then fail for it: with a failure that the same check on
# the intact database does not give.
MEASURE_BAD_CASES  = $(wildcard tests/cases/measure_bad_*.tcl)
MEASURE_BAD_CHECKS = $(sort $(foreach case,$(MEASURE_BAD_CASES),$(word 3,$(subst _, ,$(notdir $(case))))))

own-checks-bad: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/kaimai_txs_ss.spef
	$(flow_tools)
	@test -n "$(MEASURE_BAD_CASES)" || { echo "no bad measurement cases"; exit 1; }
	@for check in $(MEASURE_BAD_CHECKS); do \
	  MEASURE_REPORT=7_9_intact_$$check MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_ss.spef \
	    $(call flow_script,flow/measure_$$check.tcl,7_9_intact_$$check) >/dev/null 2>&1; \
	  grep -q -E "$(MEASURE_VERDICT)" $(MEASURE_LOGS)/7_9_intact_$$check.log \
	    || { echo "FAIL $$check: the check on the intact database did not run to a verdict"; exit 1; }; \
	done
	@for case in $(MEASURE_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  check=$$(echo $$name | cut -d_ -f3); \
	  if MEASURE_CASE=$(abspath .)/$$case MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_ss.spef \
	       $(call flow_script,flow/measure_$$check.tcl,7_9_$$name) >/dev/null 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  failure=$$(grep -h -E "$(MEASURE_VERDICT)" $(MEASURE_LOGS)/7_9_$$name.log | grep FAIL \
	    | grep -v -x -F -f $(MEASURE_LOGS)/7_9_intact_$$check.log | head -1); \
	  test -n "$$failure" || { echo "FAIL $$name: no failure beyond those of the intact database"; exit 1; }; \
	  echo "PASS $$name: rejected: $$failure" | cut -c1-200; \
	done

# HOLD-BUFFER ACCOUNT
# Written from the reports of own-checks. The run named here must be the one
# whose sign-off read the final DEF of this database.
HOLD_ACCOUNT_RUN ?= 2026-12-23-signoff8

# The account of the current release is a document; that of the base layout
# stays in its build folder.
HOLD_ACCOUNT_DOC ?= doc/hold_account$(LAYOUT_SUFFIX).rst

hold-account:
	tclsh flow/hold_account.tcl $(HOLD_ACCOUNT_RUN) $(FLOW_REPORTS) $(FLOW_FINAL)/kaimai_txs.def \
	  $(SIGNOFF_OUT)/layout/final.def $(HOLD_ACCOUNT_DOC)

# SIGN-OFF
# The three layouts are rebuilt from an empty build folder to GDS and the
# hand-off views, and each is judged by the sign-off command under the
# configuration of each grade. The standard block and then the compact
# derivative are built at 8 threads, beside the ram256 derivative at 7, which
# keeps to 15 cores. The own checks and the hand-off checks, each with its bad
# inputs, run under the 1 GHz grade. Hold, the clocks, the cells and the hold
# margin do not depend on the core_clk period, because the grades'
# constraints differ only in setup figures (check-grades), so these run once.
# Under the 850 MHz grade the hold comparison is made against that run's own
# report. All of them run to the end, so one run shows every miss.
# SIGNOFF_RUN names the run in the hold-buffer account. Sign-off runs that
# record their figures share runs/signoff.csv, so they take turns.
SIGNOFF_OUT = $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_RUN ?= unnamed
SIGNOFF_ARGS ?= --record
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_TURN = flock $(abspath $(BUILD))/signoff.lock
SIGNOFF_CHECKS = check-grades own-checks check-chains check-spares-final check-ports-final check-via-pairs hold-compare \
	equivalence-final equivalence-points check-models check-handoff-sdc check-abstract check-pins measure-margin check-drop-nodes
SIGNOFF_BAD_CHECKS = check-grades-bad own-checks-bad check-via-pairs-bad hold-compare-bad equivalence-points-bad \
	measure-margin-bad check-models-bad handoff-sdc-bad check-handoff-sdc-bad check-abstract-bad check-pins-bad \
	check-drop-nodes-bad check-chains-bad check-spares-bad check-ports-bad hold-trim-bad
GRADE_SIGNOFF_CHECKS = hold-compare check-drop-nodes
HELD_SIGNOFF_CHECKS = check-held-def check-held-def-bad

.PHONY: signoff signoff-build signoff-layout signoff-grade signoff-all $(LAYOUTS:%=signoff-%)
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/views $(BUILD)/signoff_parasitics $(BUILD)/compact $(BUILD)/ram256 \
	  $(BUILD)/bench $(STAMPS) $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory LAYOUT=ram256 synth
	$(MAKE) --no-print-directory bench-sources
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-all || status=1; \
	for layout in $(LAYOUTS); do \
	  echo "=== $$layout"; cat $(SIGNOFF_LOGS)/$$layout.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$layout.status 2>/dev/null)" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory test || status=1; \
	exit $$status

# Two builds at a time: the standard block and then the compact derivative at
# 8 threads, beside the ram256 derivative at 7. Every lane runs whatever
# another's verdict: each leaves its exit status beside its log, which the
# sign-off target reads at the end.
signoff-all: $(LAYOUTS:%=signoff-%)
signoff-compact: | signoff-standard

$(LAYOUTS:%=signoff-%): signoff-%:
	@$(MAKE) -j 1 --no-print-directory LAYOUT=$* signoff-build > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_LOGS)/$*.status; echo "$* layout: exit $$status"

signoff-build:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1ghz signoff-layout || status=1; \
	$(MAKE) --no-print-directory GRADE=850 signoff-grade || status=1; \
	for check in $(HELD_SIGNOFF_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-layout:
	@status=0; \
	echo "=== sign-off of the layout, $(GRADE) grade"; \
	$(SIGNOFF_TURN) signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_BAD_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory hold-account HOLD_ACCOUNT_RUN=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory scan-sim xprop-sim GATE_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	exit $$status

signoff-grade:
	@status=0; \
	echo "=== sign-off of the layout, $(GRADE) grade"; \
	$(SIGNOFF_TURN) signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(GRADE_SIGNOFF_CHECKS); do \
	  echo "=== $$check ($(GRADE))"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# HELD LAYOUT DIGESTS
# Each layout's final DEF stays the file of release 1.8, only at the flow's
# thread count for it (8, 8 and 7), so that a later ECO starts from the
# released database. A flow change that moves one needs a recorded reason,
# and that layout's two configurations must pass again.
HELD_DEF_DIGEST_standard = d26e2a7c5d1f0bbf1a54c6224f25def5
HELD_DEF_DIGEST_compact  = a4f4d403c3887f1f944e2a4d9a116605
HELD_DEF_DIGEST_ram256   = ac4f2427006f9f9776ec216a630ae2fc
HELD_DEF                 = $(FLOW_FINAL)/kaimai_txs.def
HELD_DEF_DIGEST          = $(HELD_DEF_DIGEST_$(LAYOUT))
HELD_DEF_WORK            = $(LAYOUT_BUILD)/digest_cases
DIGEST_BAD_CASES         = $(sort $(wildcard tests/cases/digest_bad_*.sed))

.PHONY: check-held-def check-held-def-bad check-standard-def check-standard-def-bad
check-held-def:
	@test -n "$(HELD_DEF_DIGEST)" || { echo "DEF digest check: FAIL the $(LAYOUT) layout holds no digest"; exit 1; }
	$(PYTHON) flow/check_digest.py $(HELD_DEF) $(HELD_DEF_DIGEST)

# Each bad case edits a copy of the final DEF, which the check must reject.
check-held-def-bad:
	@test -n "$(HELD_DEF_DIGEST)" || { echo "DEF digest check: FAIL the $(LAYOUT) layout holds no digest"; exit 1; }
	@test -n "$(DIGEST_BAD_CASES)" || { echo "no bad digest cases"; exit 1; }
	@mkdir -p $(HELD_DEF_WORK)
	@for case in $(DIGEST_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  bad=$(HELD_DEF_WORK)/$$name.def; \
	  sed -f $$case $(HELD_DEF) > $$bad; \
	  if cmp -s $(HELD_DEF) $$bad; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(PYTHON) flow/check_digest.py $$bad $(HELD_DEF_DIGEST) > $(HELD_DEF_WORK)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -h -m 1 "^DEF digest check: FAIL " $(HELD_DEF_WORK)/$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done

check-standard-def check-standard-def-bad: check-standard-%:
	$(MAKE) --no-print-directory LAYOUT=standard check-held-$*
