# EQUIVALENT MUTANT OF THE COUNTER CLEAR
# One mutant of the added RTL lines survives every run of the testbench: the
# clear without the core-ready term. A write in the one cycle where it differs
# meets counters that the core reset clears an edge later, and reads return 0
# while the core is not ready. eqcheck proves the mutant's netlist equal to the
# patched RTL from reset, with registers free rather than paired, so the
# counters may differ for as long as no output shows it. The same proof on the
# mutant whose reads also clear must end not equal, with a witness.
ECO_MUTANT_PROOF_DIR = $(BUILD)/eco/mutant_proof
ECO_MUTANT_WALL_S ?= 1200
ECO_MUTANT_LINE   = assign cnt_clear\[counter\] = write_strobe & (access_index == 10'd4 + counter);
ECO_MUTANT_EQUIVALENT = perform \& access_write \& index_valid \& (access_index == 10'd4 + counter)
ECO_MUTANT_VISIBLE    = perform \& (access_index == 10'd4 + counter)

.PHONY: eco-mutant-proof

# $(1) name, $(2) the clear's new right-hand side, $(3) eqcheck's expected exit code
define eco_mutant_check
	rm -rf $(ECO_MUTANT_PROOF_DIR)/$(1) && mkdir -p $(ECO_MUTANT_PROOF_DIR)/$(1)/rtl $(ECO_MUTANT_PROOF_DIR)/$(1)/check/in
	cp $(ECO_RTL_FILES) $(ECO_MUTANT_PROOF_DIR)/$(1)/rtl/
	sed -i "s/$(ECO_MUTANT_LINE)/assign cnt_clear[counter] = $(2);/" $(ECO_MUTANT_PROOF_DIR)/$(1)/rtl/txs_apb_regs.v
	! cmp -s $(ECO_RTL_DIR)/txs_apb_regs.v $(ECO_MUTANT_PROOF_DIR)/$(1)/rtl/txs_apb_regs.v \
	  || { echo "ECO mutant proof: FAIL the mutant $(1) changes nothing"; exit 1; }
	$(SYNTH) tools/synth.tcl $(FIFO_DEPTH) $(ECO_MUTANT_PROOF_DIR)/$(1)/synth $(THREADS) $(ECO_MUTANT_PROOF_DIR)/$(1)/rtl \
	  > $(ECO_MUTANT_PROOF_DIR)/$(1)/synth.log 2>&1 || { tail -5 $(ECO_MUTANT_PROOF_DIR)/$(1)/synth.log; exit 1; }
	cp $(ECO_MUTANT_PROOF_DIR)/reference/ref.v $(ECO_MUTANT_PROOF_DIR)/reference/ref.v.boxes $(ECO_MUTANT_PROOF_DIR)/$(1)/check/in/
	cp $(ECO_MUTANT_PROOF_DIR)/$(1)/synth/$(TOP).v $(ECO_MUTANT_PROOF_DIR)/$(1)/check/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(ECO_MUTANT_WALL_S)|' tools/eco_mutant/job.yaml > $(ECO_MUTANT_PROOF_DIR)/$(1)/check/job.yaml
	cd $$(realpath $(ECO_MUTANT_PROOF_DIR)/$(1)/check) && { timeout $$(( $(ECO_MUTANT_WALL_S) + 120 )) $(EQCHECK) \
	  --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@status=$$(cat $(ECO_MUTANT_PROOF_DIR)/$(1)/check/status); \
	verdict=$$(grep -h -o "Verdict: [A-Z-]*" $(ECO_MUTANT_PROOF_DIR)/$(1)/check/eqcheck.log | tail -1); \
	if [ "$$status" = "$(3)" ]; then echo "ECO mutant proof: $(1): $$verdict (exit $$status), as expected"; \
	else echo "ECO mutant proof: FAIL $(1): $$verdict (exit $$status), expected exit $(3)"; exit 1; fi
endef

eco-mutant-proof: $(ECO_RTL_FILES) tools/synth.tcl tools/eco_mutant/job.yaml
	rm -rf $(ECO_MUTANT_PROOF_DIR)/reference && mkdir -p $(ECO_MUTANT_PROOF_DIR)/reference
	$(SYNTH) ref --top $(TOP) -G FIFO_DEPTH=$(FIFO_DEPTH) $(SLOW_LIB_FILES:%=--lib %) --threads $(THREADS) \
	  --findings $(ECO_MUTANT_PROOF_DIR)/reference/findings.txt -o $(ECO_MUTANT_PROOF_DIR)/reference/ref.v $(ECO_RTL_FILES) \
	  > $(ECO_MUTANT_PROOF_DIR)/reference/ref.log 2>&1 || { tail -5 $(ECO_MUTANT_PROOF_DIR)/reference/ref.log; exit 1; }
	$(call eco_mutant_check,core_ready_dropped,$(ECO_MUTANT_EQUIVALENT),0)
	$(call eco_mutant_check,reads_clear,$(ECO_MUTANT_VISIBLE),1)
