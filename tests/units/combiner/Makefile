# Combiner unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
PDK_ROOT ?= /opt/pdk
SIMULATE := $(ROOT)/tools/simulate.sh

# a failing testbench must fail its recipe through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= $(ROOT)/build/units/combiner
CASES := $(ROOT)/tests/cases/combiner
SOURCES := $(ROOT)/rtl/srx_pkg.sv $(ROOT)/rtl/combiner.sv $(ROOT)/tests/units/combiner/combiner_tb.sv
PLUSARGS := +pairs=$(CASES)/pairs.hex +steps=$(CASES)/steps.hex

.PHONY: all verilator simulator vectors
all: verilator simulator

vectors:
	python3 $(CASES)/generate.py

verilator:
	@mkdir -p $(BUILD)/verilator
	@echo "combiner: building with Verilator"
	@verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module combiner_tb \
		--Mdir $(BUILD)/verilator -o combiner_tb $(SOURCES) > $(BUILD)/verilator/build.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator/build.log; exit 1; }
	@$(BUILD)/verilator/combiner_tb $(PLUSARGS) | tee $(BUILD)/verilator/run.log | grep -v "^-"
	@tail -n 8 $(BUILD)/verilator/run.log | grep -q "^PASS" && echo "combiner verilator: PASS"

simulator:
	@mkdir -p $(BUILD)/simulator
	@echo "combiner: running in the simulator"
	@$(SIMULATE) --top combiner_tb --log $(BUILD)/simulator/run.log $(SOURCES) -- $(PLUSARGS)
	@grep -q "^PASS" $(BUILD)/simulator/run.log && echo "combiner simulator: PASS"
