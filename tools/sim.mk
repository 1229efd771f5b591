# GATE-LEVEL SIMULATION
# $(call gate_simulation,TOP,SOURCES,INCLUDE FOLDERS,LOG)
# Poppy compiles and runs in one call, in four states from X, and exits 1 on
# $fatal, $error or a failed assertion. The cell models carry no specify blocks.
ifndef gate_simulation
GATE_SIM_TIMEOUT ?= 300

gate_simulation = timeout $(GATE_SIM_TIMEOUT) $(SIM) sim $(addprefix -I,$(3)) $(2) --top $(1) \
	--threads $(THREADS) --build-threads $(THREADS) > $(4) 2>&1
endif
