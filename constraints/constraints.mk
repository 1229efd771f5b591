# CONSTRAINTS OF THE SPEED GRADES
# The SDC of each grade and mode is written by constraints/make_sdc.py and
# committed. sdc-current writes them again into the build folder and compares.
GRADE_DESIGNS = kaimai_txs kaimai_txs_ram256
GRADE_SDCS = $(foreach design,$(GRADE_DESIGNS),$(addprefix constraints/$(design),.sdc _shift.sdc _1ghz.sdc _1ghz_shift.sdc))
GRADE_SDC_WORK = $(LAYOUT_BUILD)/constraints

.PHONY: sdc sdc-current check-grades check-grades-bad
sdc:
	$(PYTHON) constraints/make_sdc.py

sdc-current: constraints/make_sdc.py $(wildcard constraints/source/*.sdc.in)
	@rm -rf $(GRADE_SDC_WORK)/current && mkdir -p $(GRADE_SDC_WORK)/current
	@$(PYTHON) constraints/make_sdc.py $(GRADE_SDC_WORK)/current > /dev/null
	@for sdc in $(GRADE_SDCS); do \
	  cmp -s $$sdc $(GRADE_SDC_WORK)/current/$$(basename $$sdc) \
	    || { echo "$$sdc differs from its source: run make sdc"; exit 1; }; \
	done
	@echo "sdc-current: the $(words $(GRADE_SDCS)) committed SDCs match their source"

# $(call grade_check,1 GHZ FUNC SDC[,DESIGN]): the grades of the standard
# design, or of the design named.
grade_check = $(PYTHON) constraints/check_grades.py constraints/$(or $(2),kaimai_txs).sdc signoff/$(or $(2),kaimai_txs).limits.toml \
	$(1) signoff/$(or $(2),kaimai_txs)_1ghz.limits.toml constraints/$(or $(2),kaimai_txs)_shift.sdc constraints/$(or $(2),kaimai_txs)_1ghz_shift.sdc

check-grades: $(GRADE_SDCS) constraints/check_grades.py
	@$(call grade_check,constraints/kaimai_txs_1ghz.sdc)
	@$(call grade_check,constraints/kaimai_txs_ram256_1ghz.sdc,kaimai_txs_ram256)

# Each bad case edits a copy of the 1 GHz func SDC, and the check must reject it.
GRADE_BAD_CASES = $(sort $(wildcard tests/cases/grades_bad_*.sed))

check-grades-bad: $(GRADE_SDCS) constraints/check_grades.py $(GRADE_BAD_CASES)
	@test -n "$(GRADE_BAD_CASES)" || { echo "no bad grade cases"; exit 1; }
	@mkdir -p $(GRADE_SDC_WORK)/cases
	@for case in $(GRADE_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  bad=$(GRADE_SDC_WORK)/cases/$$name.sdc; \
	  sed -f $$case constraints/kaimai_txs_1ghz.sdc > $$bad; \
	  if cmp -s constraints/kaimai_txs_1ghz.sdc $$bad; then echo "FAIL $$name: the case changes nothing"; exit 1; fi; \
	  if $(call grade_check,$$bad) > $(GRADE_SDC_WORK)/cases/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -h -m 1 "^Grade check: FAIL " $(GRADE_SDC_WORK)/cases/$$name.log \
	    || { echo "FAIL $$name: the check did not run to a verdict"; exit 1; }; \
	  echo "PASS $$name: rejected"; \
	done
