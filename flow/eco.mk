# COUNTER CLEAR ECO
# Release 1.3 on the final database of release 1.2. The clear is built from
# spare cells (flow/eco_clear.tcl), only the nets that it touched are routed
# (flow/eco_route.tcl), and the result is finished like the base as the
# flow's eco variant. The checks of the ECO layout run with FLOW_VARIANT=eco.
ECO_RESULTS     = $(FLOW_WORK)/results/asap7/kaimai_txs/eco
ECO_SPARES_USED = $(ECO_RESULTS)/7_1_spares_used.txt
ECO_NETS        = $(ECO_RESULTS)/7_1_nets.txt
ECO_STAGE_SOURCES = $(addprefix flow/,eco_clear.tcl eco_route.tcl spare_plan.tcl via_pairs.tcl pre_global_route.tcl)

.PHONY: eco
ifeq ($(FLOW_VARIANT),base)
eco: $(BASE_RESULTS)/6_final.odb $(ECO_SYNTH_NETLIST) eco-sources
	$(MAKE) --no-print-directory FLOW_VARIANT=eco gds
else
eco: gds
endif

ifneq ($(FLOW_VARIANT),base)
$(FLOW_RESULTS)/7_2_route.odb: $(call stamps,$(BASE_RESULTS)/6_final.odb $(ECO_STAGE_SOURCES))
	$(flow_tools)
	mkdir -p $(@D)
	cp $(BASE_RESULTS)/3_3_spares.txt $(@D)/3_3_spares.txt
	$(call flow_script,flow/eco_clear.tcl,7_1_clear) ECO_BASE=$(BASE_RESULTS)/6_final.odb \
	  ECO_OUTPUT=7_1_clear.odb ECO_SPARES=$(notdir $(ECO_SPARES_USED)) ECO_NETS=$(notdir $(ECO_NETS))
	$(call flow_script,flow/eco_route.tcl,7_2_route) ECO_INPUT=7_1_clear.odb ECO_OUTPUT=7_2_route.odb \
	  ECO_NETS=$(notdir $(ECO_NETS))
	@grep -h -E "^(Counter clear|ECO route):" $(FLOW_LOGS)/7_1_clear.log $(FLOW_LOGS)/7_2_route.log

# FINISH
# The routed ECO database stands where the base's last routing stage leaves
# its own, so that the flow's final report and GDS merge take it as they are.
$(FLOW_RESULTS)/6_final.odb: $(call stamps,$(FLOW_RESULTS)/7_2_route.odb)
	$(flow_tools)
	cp $(FLOW_RESULTS)/7_2_route.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	$(call flow_stages,do-6_report)
endif

# HELD WIRING
# The ECO layout must keep the base's cells, fill, supply wiring and the
# wiring of every net outside the ECO's list of touched nets. A copy of the
# ECO's final DEF with one held wire moved, and a list of touched nets with
# one net left out, must each make the check fail.
HELD_BASE_DEF = $(FLOW_WORK)/final/kaimai_txs.def
HELD_ECO_DEF  = $(FLOW_WORK)/eco_final/kaimai_txs.def
HELD_WORK     = $(abspath $(BUILD))/eco/held_wiring

.PHONY: check-held-wiring check-held-wiring-bad
check-held-wiring: flow/check_held_wiring.py
	$(PYTHON) flow/check_held_wiring.py $(HELD_BASE_DEF) $(HELD_ECO_DEF) $(ECO_NETS)

check-held-wiring-bad: flow/check_held_wiring.py tests/cases/held_bad_wire.sed
	@mkdir -p $(HELD_WORK)
	sed -f tests/cases/held_bad_wire.sed $(HELD_ECO_DEF) > $(HELD_WORK)/held_bad_wire.def
	@! cmp -s $(HELD_ECO_DEF) $(HELD_WORK)/held_bad_wire.def || { echo "FAIL held_bad_wire: the case changes nothing"; exit 1; }
	tail -n +2 $(ECO_NETS) > $(HELD_WORK)/held_bad_list.txt
	@for case in wire list; do \
	  case $$case in \
	    wire) arguments="$(HELD_BASE_DEF) $(HELD_WORK)/held_bad_wire.def $(ECO_NETS)";; \
	    list) arguments="$(HELD_BASE_DEF) $(HELD_ECO_DEF) $(HELD_WORK)/held_bad_list.txt";; \
	  esac; \
	  if $(PYTHON) flow/check_held_wiring.py $$arguments > $(HELD_WORK)/held_bad_$$case.log; then \
	    echo "FAIL held_bad_$$case: the held wiring check passed a bad input"; exit 1; \
	  fi; \
	  failure=$$(grep -h "^Held wiring check: FAIL net" $(HELD_WORK)/held_bad_$$case.log | head -1); \
	  test -n "$$failure" || { echo "FAIL held_bad_$$case: the check failed without naming a net"; exit 1; }; \
	  echo "PASS held_bad_$$case: rejected: $$failure"; \
	done

# DRC WINDOWS OF THE ECO
# Sign-off's DRC deck judges a draw of windows. The windows that hold the
# ECO's rerouted wires are judged by further draws, one seed after another,
# until each has been judged once or the seeds run out; the table names the
# draws that reached each window and those that none reached.
ECO_DRC_SEEDS ?= $(shell seq 1 30)
ECO_DRC_WORK   = $(abspath $(BUILD))/eco/drc_draws

.PHONY: eco-drc-draws
eco-drc-draws: flow/drc_windows.py
	@mkdir -p $(ECO_DRC_WORK)
	@status=0; draws=""; \
	for seed in $(ECO_DRC_SEEDS); do \
	  signoff run signoff/$(TOP)_eco.toml --only drc --seed $$seed -j $(FLOW_THREADS) \
	    --out $(ECO_DRC_WORK)/seed$$seed > $(ECO_DRC_WORK)/seed$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep -h -E '^(PASS|FAIL) +drc' $(ECO_DRC_WORK)/seed$$seed.log || echo 'no verdict')"; \
	  grep -q -E '^PASS +drc' $(ECO_DRC_WORK)/seed$$seed.log || status=1; \
	  draws="$$draws $(ECO_DRC_WORK)/seed$$seed"; \
	  $(PYTHON_EXE) flow/drc_windows.py $(FLOW_WORK)/eco_final/kaimai_txs.def $(ECO_NETS) $$draws \
	    > $(ECO_DRC_WORK)/windows.txt || { status=1; break; }; \
	  grep -q " 0 not reached" $(ECO_DRC_WORK)/windows.txt && break; \
	done; \
	cat $(ECO_DRC_WORK)/windows.txt; \
	exit $$status

# CLEAR PATHS
# The worst setup and hold path through the ECO's new nets at each corner and
# in each mode, on sign-off's parasitics, for the run record.
.PHONY: eco-clear-paths
eco-clear-paths: $(FLOW_RESULTS)/6_final.odb $(VIEWS_SPEF)
	$(flow_tools)
	@status=0; \
	for corner in slow typical fast; do \
	  case $$corner in slow) spef=ss;; typical) spef=tt;; fast) spef=ff;; esac; \
	  for mode in func shift; do \
	    MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$spef.spef \
	      $(call flow_script,flow/eco_paths.tcl,7_clear_paths_$${mode}_$$corner) > /dev/null 2>&1 || status=1; \
	    grep -h "^Clear paths:" $(FLOW_LOGS)/7_clear_paths_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
