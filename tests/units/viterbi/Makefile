# Viterbi decoder unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
PDK_ROOT ?= /opt/pdk
SIMULATE := $(ROOT)/tools/simulate.sh

# a failing testbench must fail its recipe through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= $(ROOT)/build/units/viterbi
CASES := $(ROOT)/tests/cases/viterbi
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES := $(ROOT)/rtl/srx_pkg.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ROOT)/tests/models/sg13g2_slgcp_1.v \
	$(addprefix $(ROOT)/rtl/,clock_gate.sv sram_256x64.sv acs_unit.sv acs_array.sv branch_metric.sv \
		bit_reversal.sv traceback.sv viterbi.sv) \
	$(ROOT)/tests/units/viterbi/viterbi_tb.sv

# name: ACS units, vectors, extra testbench parameters
RUNS := units8 units16 units32 units32_stall slips8
units8 := 8 depth192
units16 := 16 depth192
units32 := 32 depth192
units32_stall := 32 depth198 MIN_SPACING=8 MAX_SPACING=8 EXPECT_STALL=1
slips8 := 8 slips MIN_SPACING=8 MAX_SPACING=12

# the stall run sets the decoder's depth, the others keep its own
units32_stall_defines := TRACEBACK_DEPTH=198

# vectors: steps, the model's bits and the transmitted bits
depth192 := +steps=$(CASES)/steps.hex +expected=$(CASES)/expected_depth192.hex
depth198 := +steps=$(CASES)/steps.hex +expected=$(CASES)/expected_depth198.hex
slips := +steps=$(CASES)/slip_steps.hex +expected=$(CASES)/slip_expected.hex \
	+transmitted=$(CASES)/slip_transmitted.hex

acs = $(word 1,$($(1)))
extra = $(wordlist 3,9,$($(1)))
parameters = ACS_UNITS=$(call acs,$(1)) $(call extra,$(1))
defines = FUNCTIONAL $($(1)_defines)
plusargs = $($(word 2,$($(1))))

.PHONY: all verilator simulator vectors $(addprefix verilator_,$(RUNS)) $(addprefix simulator_,$(RUNS))
all: verilator simulator
verilator: $(addprefix verilator_,$(RUNS))
simulator: $(addprefix simulator_,$(RUNS))

vectors:
	python3 $(CASES)/generate.py

$(addprefix verilator_,$(RUNS)): verilator_%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "viterbi $*: building with Verilator"
	@verilator --binary --timing --assert -j 3 $(addprefix -D,$(call defines,$*)) -Wno-fatal -Wno-lint -Wno-style \
		--top-module viterbi_tb $(addprefix -G,$(call parameters,$*)) \
		--Mdir $(BUILD)/verilator_$* -o viterbi_tb $(SOURCES) > $(BUILD)/verilator_$*/build.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator_$*/build.log; exit 1; }
	@$(BUILD)/verilator_$*/viterbi_tb $(call plusargs,$*) | tee $(BUILD)/verilator_$*/run.log | grep -v "^-"
	@tail -n 8 $(BUILD)/verilator_$*/run.log | grep -q "^PASS" && echo "viterbi $* verilator: PASS"

$(addprefix simulator_,$(RUNS)): simulator_%:
	@mkdir -p $(BUILD)/simulator_$*
	@echo "viterbi $*: running in the simulator"
	@$(SIMULATE) --top viterbi_tb $(addprefix --define ,$(call defines,$*)) $(addprefix --param ,$(call parameters,$*)) \
		--log $(BUILD)/simulator_$*/run.log $(SOURCES) -- $(call plusargs,$*)
	@grep -q "^PASS" $(BUILD)/simulator_$*/run.log && echo "viterbi $* simulator: PASS"
