# HAND-OFF VIEWS
# Abstract, netlist, timing models and parasitics of the final layout. They
# depend on the final database, so while a rebuild of the flow is under way
# this target would start the same stages a second time: run it after.
VIEWS_WORK    = $(abspath $(VIEWS))/work
VIEWS_MODES   = func shift
VIEWS_CORNERS = ss tt ff
VIEWS_THREADS = 4
VIEWS_MODELS  = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/kaimai_txs_$(mode)_%.lib))
VIEWS_SPEF    = $(VIEWS_CORNERS:%=$(VIEWS)/kaimai_txs_%.spef)
VIEWS_SOURCES = $(FLOW_RESULTS)/6_final.odb flow/views.tcl flow/model_clock_pins.tcl

.PHONY: views models views-commit check-models check-models-bad
views: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/kaimai_txs.lef $(VIEWS)/kaimai_txs.v $(VIEWS_MODELS) $(VIEWS_SPEF) \
	$(VIEWS)/kaimai_txs_spares.txt

models: $(VIEWS_MODELS)

# SIGN-OFF PARASITICS
# The models are timed on the parasitics that sign-off extracts from the final
# layout, one file a corner. Its run takes about three minutes.
VIEWS_PARASITICS = $(LAYOUT_BUILD)/signoff_parasitics
VIEWS_EXTRACTED  = $(addprefix $(VIEWS_PARASITICS)/parasitics/,SS.spef TT.spef FF.spef)

$(VIEWS_EXTRACTED) &: $(FLOW_FINAL)/kaimai_txs.def $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(VIEWS_THREADS) --out $(VIEWS_PARASITICS)
	@for spef in $(VIEWS_EXTRACTED); do test -s $$spef || { echo "$$spef: not written"; exit 1; }; done

$(VIEWS)/kaimai_txs_%.spef: $(VIEWS_EXTRACTED)
	mkdir -p $(@D)
	cp $(VIEWS_PARASITICS)/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

# MODEL CONSTRAINTS
# Each mode's constraints without their driving cells, which the model writer
# would otherwise count into every arc, the clock ports' included.
define model_sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@: a driving cell is left"; rm $@; exit 1; }
endef

$(VIEWS_WORK)/kaimai_txs_func_model.sdc: $(FLOW_SDC)
	$(model_sdc)

$(VIEWS_WORK)/kaimai_txs_shift_model.sdc: $(FLOW_SHIFT_SDC)
	$(model_sdc)

# TIMING MODELS
# One session for each mode and corner. The first also writes the abstract and
# the netlist.
views_model = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	VIEWS_SPEF=$(abspath $(VIEWS))/kaimai_txs_$(2).spef VIEWS_SDC=$(VIEWS_WORK)/kaimai_txs_$(1)_model.sdc \
	VIEWS_LIB=$(abspath $(VIEWS))/kaimai_txs_$(1)_$(2).lib

$(VIEWS)/kaimai_txs_func_ss.lib $(VIEWS)/kaimai_txs.lef $(VIEWS)/kaimai_txs.v &: \
		$(VIEWS_SOURCES) $(VIEWS)/kaimai_txs_ss.spef $(VIEWS_WORK)/kaimai_txs_func_model.sdc
	$(flow_tools)
	$(call views_model,func,ss) \
	  VIEWS_LEF=$(abspath $(VIEWS))/kaimai_txs.lef VIEWS_NETLIST=$(abspath $(VIEWS))/kaimai_txs.v \
	  $(call views_script,views_func_ss)

$(VIEWS)/kaimai_txs_func_%.lib: $(VIEWS_SOURCES) $(VIEWS)/kaimai_txs_%.spef $(VIEWS_WORK)/kaimai_txs_func_model.sdc
	$(flow_tools)
	$(call views_model,func,$*) $(call views_script,views_func_$*)

$(VIEWS)/kaimai_txs_shift_%.lib: $(VIEWS_SOURCES) $(VIEWS)/kaimai_txs_%.spef $(VIEWS_WORK)/kaimai_txs_shift_model.sdc
	$(flow_tools)
	$(call views_model,shift,$*) $(call views_script,views_shift_$*)

# COMMITTED VIEWS
# The abstract, the timing models and the list of spare cells are kept in the
# repository, so that the top can be built without the block's build. Sign-off
# compares them with the built ones.
# The views of the current release stand in views/, those of releases 1.2
# and 1.3 in views/1.2 and views/1.3, and the compact derivative's in
# views/compact.
VIEWS_FOLDER    = $(patsubst _%,%,$(LAYOUT_SUFFIX))
VIEWS_COMMITTED = views$(if $(VIEWS_FOLDER),/$(VIEWS_FOLDER))

views-commit: $(VIEWS)/kaimai_txs.lef $(VIEWS_MODELS) $(VIEWS)/kaimai_txs_spares.txt
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# MODEL CHECK
# Each model is timed in a wrapper with the block's port budgets and compared
# with the flat block at the same mode and corner, in sessions of their own.
MODEL_CHECKS    = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode)_%))
MODEL_WORK      = $(VIEWS_WORK)/checks
MODEL_LOGS      = $(MODEL_WORK)/logs/asap7/kaimai_txs/$(FLOW_VARIANT)
MODEL_TOLERANCE = 1.0
MODEL_BAD_CASES = $(wildcard tests/cases/model_bad_*.tcl)

model_mode_sdc = $$([ $(1) = shift ] && echo $(abspath $(FLOW_SHIFT_SDC)) || echo $(abspath $(FLOW_SDC)))
model_figures = MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_TOLERANCE=$(MODEL_TOLERANCE) MODEL_SDC=$(call model_mode_sdc,$(1)) \
	MODEL_FIGURES=$(MODEL_WORK)/flat_$(1)_$(2).txt MODEL_WORK=$(MODEL_WORK) \
	MODEL_LIB=$(abspath $(VIEWS))/kaimai_txs_$(1)_$(2).lib MODEL_REPORT=$(MODEL_WORK)/model_$(1)_$(2).rpt

$(MODEL_WORK)/flat_%.txt: $(FLOW_RESULTS)/6_final.odb $(VIEWS_SPEF) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
		flow/validate_model_flat.tcl flow/model_clock_pins.tcl flow/model_insertion.tcl
	$(flow_tools)
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	MODEL_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) MODEL_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$corner.spef \
	  $(call model_figures,$${mode},$${corner}) MODEL_FIGURES=$@.part \
	  $(call pnr_session,$(MODEL_WORK),flow/validate_model_flat.tcl,flat_$*) > /dev/null
	mv $@.part $@

check-models: $(VIEWS_MODELS) $(MODEL_CHECKS:%=$(MODEL_WORK)/flat_%.txt) flow/validate_model.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(flow_tools)
	@status=0; \
	for check in $(MODEL_CHECKS); do \
	  mode=$${check%_*}; corner=$${check#*_}; \
	  $(call model_figures,$${mode},$${corner}) \
	    $(call pnr_session,$(MODEL_WORK),flow/validate_model.tcl,model_$$check) > /dev/null 2>&1; \
	  grep -h -E "^Model check \($$mode $$corner\)" $(MODEL_LOGS)/model_$$check.log | grep -v "^Error" \
	    || echo "Model check ($$mode $$corner): FAIL, no verdict"; \
	  grep -q "^Model check ($$mode $$corner): PASS" $(MODEL_LOGS)/model_$$check.log || status=1; \
	done; \
	exit $$status

# Each bad case damages a copy of the func SS model, which the check must then reject.
check-models-bad: $(VIEWS)/kaimai_txs_func_ss.lib $(MODEL_WORK)/flat_func_ss.txt flow/validate_model.tcl
	$(flow_tools)
	@test -n "$(MODEL_BAD_CASES)" || { echo "no bad model cases"; exit 1; }
	@for case in $(MODEL_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if $(call model_figures,func,ss) MODEL_REPORT=$(MODEL_WORK)/$$name.rpt MODEL_CASE=$(abspath .)/$$case \
	       $(call pnr_session,$(MODEL_WORK),flow/validate_model.tcl,$$name) > /dev/null 2>&1; then \
	    echo "FAIL $$name: the model check passed a bad model"; exit 1; \
	  fi; \
	  grep -h "^Model check (func ss): FAIL" $(MODEL_LOGS)/$$name.log | grep -v "^Error" \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done
