# HOLD AGAINST SIGN-OFF
# Sign-off's worst hold and output hold endpoints of each mode and corner, read
# from the report of its run, are timed again in the router as the own hold
# account times them, one session a mode and corner. Differences over 1 ps are
# counted; their causes stand in the run record.
COMPARE_WORK   = $(abspath $(LAYOUT_BUILD))/hold_compare/$(GRADE)
COMPARE_REPORT ?= $(SIGNOFF_OUT)/report.json
COMPARE_LOGS   = $(FLOW_LOGS)
COMPARE_MODES  = func shift

# $(call compare_sessions,LIST,TAG): every session on the list, with its lines.
define compare_sessions
	status=0; \
	for mode in $(COMPARE_MODES); do \
	  for corner in slow typical fast; do \
	    case $$corner in slow) spef=ss;; typical) spef=tt;; fast) spef=ff;; esac; \
	    MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_$$spef.spef \
	      HOLD_COMPARE_LIST=$(1) $(call flow_script,flow/hold_compare.tcl,7_compare_$(2)_$${mode}_$$corner) \
	      > /dev/null 2>&1 || status=1; \
	    grep -h "^Hold compare:" $(COMPARE_LOGS)/7_compare_$(2)_$${mode}_$$corner.log \
	      || { echo "Hold compare: FAIL no result in 7_compare_$(2)_$${mode}_$$corner.log"; status=1; }; \
	  done; \
	done
endef

.PHONY: hold-compare hold-compare-bad
hold-compare: $(FLOW_RESULTS)/6_final.odb $(VIEWS_SPEF)
	$(flow_tools)
	@mkdir -p $(COMPARE_WORK)
	python3 flow/hold_compare.py $(COMPARE_REPORT) $(COMPARE_WORK)/endpoints.txt
	@$(call compare_sessions,$(COMPARE_WORK)/endpoints.txt,signoff) | tee $(COMPARE_WORK)/compare.txt; \
	test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	awk '/^Hold compare: .* diff=/ { split($$NF, d, "="); if (d[2] > 1 || d[2] < -1) n++ } \
	  END { printf "Hold compare: %d endpoints differ from sign-off by more than 1 ps\n", n }' $(COMPARE_WORK)/compare.txt

# BAD INPUTS
# A report item whose text can't be read must stop the list, and an endpoint
# that the layout lacks must stop the session.
hold-compare-bad: $(FLOW_RESULTS)/6_final.odb $(VIEWS_SPEF) tests/cases/compare_bad_item.sed \
		tests/cases/compare_bad_endpoint.sed
	$(flow_tools)
	@mkdir -p $(COMPARE_WORK)/cases
	@sed -f tests/cases/compare_bad_item.sed $(COMPARE_REPORT) > $(COMPARE_WORK)/cases/report.json
	@! cmp -s $(COMPARE_REPORT) $(COMPARE_WORK)/cases/report.json || { echo "FAIL compare_bad_item: the case changed nothing"; exit 1; }
	@if python3 flow/hold_compare.py $(COMPARE_WORK)/cases/report.json $(COMPARE_WORK)/cases/item.txt; then \
	  echo "FAIL compare_bad_item: the list was written from a bad report"; exit 1; \
	else echo "PASS compare_bad_item: rejected"; fi
	@python3 flow/hold_compare.py $(COMPARE_REPORT) $(COMPARE_WORK)/cases/intact.txt > /dev/null
	@sed -f tests/cases/compare_bad_endpoint.sed $(COMPARE_WORK)/cases/intact.txt > $(COMPARE_WORK)/cases/endpoint.txt
	@! cmp -s $(COMPARE_WORK)/cases/intact.txt $(COMPARE_WORK)/cases/endpoint.txt \
	  || { echo "FAIL compare_bad_endpoint: the case changed nothing"; exit 1; }
	@if MEASURE_CORNER=fast MEASURE_MODE=shift MEASURE_SPEF=$(abspath $(VIEWS))/kaimai_txs_ff.spef \
	    HOLD_COMPARE_LIST=$(COMPARE_WORK)/cases/endpoint.txt \
	    $(call flow_script,flow/hold_compare.tcl,7_compare_bad_endpoint) > /dev/null 2>&1; then \
	  echo "FAIL compare_bad_endpoint: the session timed an endpoint that the layout lacks"; exit 1; \
	fi; \
	grep -h "^Error: .*Hold compare: FAIL\|Hold compare: FAIL" $(COMPARE_LOGS)/7_compare_bad_endpoint.log | head -1 \
	  || { echo "FAIL compare_bad_endpoint: no verdict in the log"; exit 1; }; \
	echo "PASS compare_bad_endpoint: rejected"
