# Kaimai-TXS build
#
# make sim         top-level testbench runs on the RTL
# make test        unit tests
# make model       Murphi models of the replay protocol (outside CI)
# make synth       synthesis and cell count
# make place       floorplan, scan insertion and global placement
# make ci          what CI runs
# make signoff     full rebuild to GDS and the sign-off run

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
FIFO_DEPTH ?= 7

.PHONY: all sim test model synth place ci signoff clean
all: sim

include tools/tools.mk
-include tb/tb.mk
-include tests/tests.mk
-include tests/smoke.mk
-include tests/scan.mk
-include tests/xprop.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
