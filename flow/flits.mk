# SUBLINK FLIT COUNTERS BY ECO
# Release 1.7 on each layout's routed database of release 1.6. The patched
# RTL is synthesized as the target netlist; the registers that it adds and
# the cones of every changed point are copied into the start database by
# flow/flits_patch.tcl, placed with every start cell locked, joined to the
# scan chains and a nearby clock leaf, and routed. The result is then
# finished as the start was: hold rounds on sign-off's extraction, via pairs,
# decaps over signal M1, the final report, GDS and views.
FLITS_START_RESULTS = $(FLOW_WORK)/results/asap7/kaimai_txs/base
FLITS_POINTS        = eco/flits_points.txt
FLITS_LEFS          = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
include flow/flits_config.mk
FLITS_STAGE_SOURCES = flow/flits_config.mk $(addprefix flow/,flits_cones.py flits_patch.tcl scan_trace.tcl route_clean.tcl pre_global_route.tcl)

.PHONY: flits flits-synth flits-place flits-frozen-placed flits-placed-chains
flits-synth:
	$(MAKE) --no-print-directory FLOW_VARIANT=flits synth

ifeq ($(FLITS),)
flits flits-place flits-frozen-placed flits-placed-chains:
	$(MAKE) --no-print-directory FLOW_VARIANT=flits $@
else
flits: gds

# PATCH LIST
# Cells to copy and pins to reconnect, from the target netlist and the start's.
flits_cones = mkdir -p $(FLOW_RESULTS) && $(PYTHON) flow/flits_cones.py --target $(SYNTH_NETLIST) --start $(1) \
	--points $(FLITS_POINTS) $(FLITS_LEFS:%=--lef %) --output $(2)

$(FLOW_RESULTS)/7_1_patch.txt: $(call stamps,$(SYNTH_NETLIST) $(FLITS_START_RESULTS)/6_final.v $(FLITS_POINTS) flow/flits_cones.py)
	$(call flits_cones,$(FLITS_START_RESULTS)/6_final.v,$@)

# PATCH ON THE ROUTED START
# The spare plan of the start goes along for the spare check.
$(FLOW_RESULTS)/7_1_patch.odb: $(call stamps,$(FLOW_RESULTS)/7_1_patch.txt $(FLITS_START_RESULTS)/6_final.odb $(FLITS_STAGE_SOURCES))
	$(flow_tools)
	cp $(FLITS_START_RESULTS)/3_3_spares.txt $(FLOW_RESULTS)/
	FLITS_START=$(FLITS_START_RESULTS)/6_final.odb FLITS_STAGE=routed FLITS_PATCH=$(FLOW_RESULTS)/7_1_patch.txt \
	  FLITS_GATE_MASTER=$(FLITS_GATE_MASTER) \
	  FLITS_LOGIC_FLAVOUR=$(FLITS_LOGIC_FLAVOUR) FLITS_CLOCK_LEVEL=$(FLITS_CLOCK_LEVEL) FLITS_OUTPUT=7_1_patch.odb FLITS_REMOVED=7_1_removed.txt $(call flow_script,flow/flits_patch.tcl,7_1_patch)
	@grep -h "^Flits patch:" $(FLOW_LOGS)/7_1_patch.log

# FINISH
# As the start's last stages, without the hold trim, which would remove start
# cells. The hold rounds begin from sign-off's extraction of the patched layout.
$(FLOW_RESULTS)/6_final.odb: $(call stamps,$(FLOW_RESULTS)/7_1_patch.odb $(ECO_SOURCES))
	$(flow_tools)
	cp $(FLITS_START_RESULTS)/6_1_fill.sdc $(FLITS_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/
	cp $(FLOW_RESULTS)/7_1_patch.odb $(FLOW_RESULTS)/6_2_trim.odb
	@$(call stage_parasitics,6_2_trim.odb,7_2_patch)
	echo $(PARASITICS_WORK)/7_2_patch > $(FLOW_RESULTS)/6_2_trim_parasitics.txt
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

# PATCH ON THE PLACED START
# CI runs the patch, placement and scan steps on the placed start database,
# without the clock tree or routing, and sign-off's frozen check compares the
# two DEFs.
FLITS_PLACED = $(FLOW_RESULTS)/7_0_placed

flits-place: $(SYNTH_NETLIST)
	$(flow_tools)
	$(call flits_cones,$(FLITS_START_RESULTS)/3_place.v,$(FLOW_RESULTS)/7_0_patch.txt)
	FLITS_START=$(FLITS_START_RESULTS)/3_place.odb FLITS_STAGE=placed FLITS_PATCH=$(FLOW_RESULTS)/7_0_patch.txt \
	  FLITS_GATE_MASTER=$(FLITS_GATE_MASTER) FLITS_LOGIC_FLAVOUR=$(FLITS_LOGIC_FLAVOUR) FLITS_CLOCK_LEVEL=leaf \
	  FLITS_OUTPUT=7_0_placed.odb FLITS_REMOVED=7_0_removed.txt $(call flow_script,flow/flits_patch.tcl,7_0_placed)
	@grep -h "^Flits patch:" $(FLOW_LOGS)/7_0_placed.log
	STAGE_DB=7_0_placed.odb STAGE_DEF=$(FLITS_PLACED).def STAGE_NETLIST=$(FLITS_PLACED).v \
	  $(call flow_script,flow/write_stage_def.tcl,7_0_placed_def) > /dev/null

# The removed buffers of the placed start have other names than those of the
# routed start, which the configuration's exceptions name, and are given here.
FLITS_PLACED_EXCEPT_standard = except_placed_1=rebuffer1456
FLITS_PLACED_EXCEPT = $(FLITS_PLACED_EXCEPT_$(LAYOUT))

flits-frozen-placed: flits-place $(FLITS_START_RESULTS)/3_place.def
	signoff run $(LAYOUT_CONFIG) --only frozen -D start_def=$(FLITS_START_RESULTS)/3_place.def \
	  -D layout_def=$(FLITS_PLACED).def $(FLITS_PLACED_EXCEPT:%=-D %) --out $(VARIANT_BUILD)/signoff_frozen_placed

flits-placed-chains: flits-place
	$(MAKE) --no-print-directory chain-links CHAINS_ODB=$(FLOW_RESULTS)/7_0_placed.odb CHAINS_REPORT=7_0_placed_chains
endif

# NEW CELLS
# The logic cells of the ECO layout that its start lacks, marked in the picture.
$(FLITS_MARKS): $(FLOW_WORK)/final/kaimai_txs.def $(FLOW_WORK)/flits_final/kaimai_txs.def flow/new_cells.py
	$(PYTHON) flow/new_cells.py $(FLOW_WORK)/final/kaimai_txs.def $(FLOW_WORK)/flits_final/kaimai_txs.def > $@

# EXCEPTIONS OF THE FROZEN CHECK
# The removed cells of the ECO go into both configurations of the layout. The
# script prints the names that CI's placed patch removes in their stead, for
# FLITS_PLACED_EXCEPT_<layout> above. CI places no compact ECO.
.PHONY: flits-except
flits-except:
	$(PYTHON) flow/frozen_except.py $(FLOW_WORK)/results/asap7/kaimai_txs/flits/7_1_removed.txt \
	  $(if $(filter compact,$(LAYOUT)),-,$(FLOW_WORK)/results/asap7/kaimai_txs/flits/7_0_removed.txt) \
	  signoff/$(TOP)$(LAYOUT_SUFFIX)_flits.toml signoff/$(TOP)$(LAYOUT_SUFFIX)_flits_1ghz.toml

# NEW PATHS
# The worst setup and hold slack of the new path classes at each corner and
# mode, for the run record.
.PHONY: flits-paths
flits-paths:
	$(MAKE) --no-print-directory FLOW_VARIANT=flits flits-paths-run

# The views are not prerequisites, so that the target never starts the flow.
flits-paths-run:
	$(flow_tools)
	@for spef in $(VIEWS_SPEF); do test -f $$spef || { echo "Flits paths: FAIL no $$spef"; exit 1; }; done
	@status=0; \
	for corner in slow typical fast; do \
	  case $$corner in slow) spef=ss;; typical) spef=tt;; fast) spef=ff;; esac; \
	  for mode in func shift; do \
	    MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$spef.spef \
	      $(call flow_script,flow/flits_paths.tcl,7_flits_paths_$${mode}_$$corner) > /dev/null 2>&1 || status=1; \
	    grep -h "^Flits paths:" $(FLOW_LOGS)/7_flits_paths_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# DENSITY OF THE NEW CELLS' ROWS
.PHONY: flits-density
flits-density:
	$(MAKE) --no-print-directory FLOW_VARIANT=flits flits-density-run

# The box holds the copied cells, not the repair and hold buffers along the
# chain links.
flits-density-run: $(FLITS_MARKS)
	$(flow_tools)
	@grep -E '^(flits_|u_apb_regs\.(sublink_flits|g_flits))' $(FLITS_MARKS) > $(VARIANT_BUILD)/density_cells.txt
	@for label in eco start; do \
	  if [ $$label = eco ]; then database=$(FLOW_RESULTS)/6_final.odb; cells="DENSITY_CELLS=$(abspath $(VARIANT_BUILD))/density_cells.txt"; \
	  else database=$(FLITS_START_RESULTS)/6_final.odb; cells=; fi; \
	  env $$cells DENSITY_LABEL=$$label DENSITY_DB=$$database DENSITY_BOX=$(abspath $(VARIANT_BUILD))/density_box.txt \
	    $(call flow_script,flow/flits_density.tcl,7_flits_density_$$label) > /dev/null 2>&1 \
	    || { tail -5 $(FLOW_LOGS)/7_flits_density_$$label.log; exit 1; }; \
	  grep -h "^Flits density:" $(FLOW_LOGS)/7_flits_density_$$label.log; \
	done
