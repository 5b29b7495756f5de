# Register node unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
PDK_ROOT ?= /opt/pdk
SIMULATE := $(ROOT)/tools/simulate.sh

# a failing testbench must fail its recipe through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

UNIT := reg_node
BUILD ?= $(ROOT)/build/units/$(UNIT)
DEFINES :=
SOURCES := $(addprefix $(ROOT)/rtl/,srx_pkg.sv reg_node.sv) \
	$(ROOT)/tests/units/$(UNIT)/tb_$(UNIT).sv

.PHONY: all verilator simulator
all: verilator simulator

verilator:
	@mkdir -p $(BUILD)/verilator
	@echo "$(UNIT): building with Verilator"
	@verilator --binary --timing --assert -j 3 -Wno-fatal $(addprefix -D,$(DEFINES)) --top-module tb_$(UNIT) \
		--Mdir $(BUILD)/verilator -o tb_$(UNIT) $(SOURCES) > $(BUILD)/verilator/build.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator/build.log; exit 1; }
	@$(BUILD)/verilator/tb_$(UNIT) | tee $(BUILD)/verilator/run.log
	@grep -q "^PASS" $(BUILD)/verilator/run.log && echo "$(UNIT) verilator: PASS"

simulator:
	@mkdir -p $(BUILD)/simulator
	@echo "$(UNIT): running in the simulator"
	@$(SIMULATE) --top tb_$(UNIT) $(addprefix --define ,$(DEFINES)) --log $(BUILD)/simulator/run.log $(SOURCES)
	@grep -q "^PASS" $(BUILD)/simulator/run.log && echo "$(UNIT) simulator: PASS"
