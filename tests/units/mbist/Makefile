# Memory BIST unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
PDK_ROOT ?= /opt/pdk
SIMULATE := $(ROOT)/tools/simulate.sh

# a failing testbench must fail its recipe through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

UNIT := mbist
BUILD ?= $(ROOT)/build/units/$(UNIT)
DEFINES := FUNCTIONAL
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES := $(ROOT)/rtl/srx_pkg.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ROOT)/tests/models/sg13g2_slgcp_1.v \
	$(addprefix $(ROOT)/rtl/,clock_gate.sv sram_512x64.sv sram_256x64.sv mbist.sv) \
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
