# ADC front end unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
SIMULATE := $(ROOT)/tools/simulate.sh

# a failing testbench must fail its recipe through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

UNIT := adc_frontend
BUILD ?= $(ROOT)/build/units/$(UNIT)
FILES := tests/units/$(UNIT)/files.f
PLUSARGS := +cases=$(ROOT)/tests/cases/$(UNIT)

.PHONY: all verilator simulator
all: verilator simulator

# the file list names its files from the top of the repository
verilator:
	@mkdir -p $(BUILD)/verilator
	@echo "$(UNIT): building with Verilator"
	@cd $(ROOT) && verilator --binary --timing --assert -j 3 -Wno-fatal --top-module tb_$(UNIT) -Mdir $(BUILD)/verilator \
		-o tb_$(UNIT) -f $(FILES) > $(BUILD)/verilator/build.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator/build.log; exit 1; }
	@$(BUILD)/verilator/tb_$(UNIT) $(PLUSARGS) | tee $(BUILD)/verilator/run.log
	@grep -q "^PASS: $(UNIT)" $(BUILD)/verilator/run.log && echo "$(UNIT) verilator: PASS"

simulator:
	@mkdir -p $(BUILD)/simulator
	@echo "$(UNIT): running in the simulator"
	@cd $(ROOT) && $(SIMULATE) --top tb_$(UNIT) --filelist $(FILES) --log $(BUILD)/simulator/run.log -- $(PLUSARGS)
	@grep -q "^PASS: $(UNIT)" $(BUILD)/simulator/run.log && echo "$(UNIT) simulator: PASS"
