# Stuck-at ATPG on the layout netlist

ATPG_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ATPG_ROOT := $(abspath $(dir $(ATPG_MAKEFILE))../..)
ATPG_GOAL_BEFORE := $(.DEFAULT_GOAL)
ifndef SIM
include $(ATPG_ROOT)/tools/tools.mk
endif
export PDK_ROOT ?= /opt/pdk

ATPG_LAYOUT ?= $(ATPG_ROOT)/build/srx_chip
ATPG_NETLIST ?= $(ATPG_LAYOUT)/final/srx_chip.v
ATPG_CHAINS ?= $(ATPG_LAYOUT)/scan_chains.csv
ATPG_BUILD ?= $(ATPG_ROOT)/build/atpg
ATPG_THREADS ?= 4
ATPG_MINUTES ?= 13
ATPG_BUDGET ?= 20000
ATPG_SAMPLE ?= 32
# the SRAM wrappers' read registers take the macros' unknown outputs in a capture
ATPG_UNKNOWN := .u_sram.read_data
ATPG_TESTS := $(ATPG_ROOT)/tests/atpg
ATPG_PYTHON := $(ATPG_BUILD)/venv/bin/python
ATPG_PACKAGES := python-sat==1.9.dev24 numpy==2.4.6
ATPG_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_LIBERTY := --liberty $(ATPG_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--liberty $(ATPG_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--sram-liberty $(ATPG_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	--sram-liberty $(ATPG_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
ATPG_MODEL := $(ATPG_BUILD)/model/model.txt
ATPG_FAULT_SIM := $(ATPG_BUILD)/fault_sim
ATPG_RESULT := $(ATPG_BUILD)/result
ATPG_SIMULATE := $(ATPG_ROOT)/tools/simulate.sh --threads $(ATPG_THREADS) --no-specify --define FUNCTIONAL
ATPG_MODELS := $(ATPG_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ATPG_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(ATPG_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
	$(ATPG_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(ATPG_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(ATPG_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ATPG_SIM_NETLIST := $(ATPG_BUILD)/netlist/srx_chip_sim.v
ATPG_TB := $(ATPG_ROOT)/tests/gate/tb_gate_capture.sv
ATPG_SOURCES := $(ATPG_TESTS)/atpg_model.py $(ATPG_TESTS)/liberty.py $(ATPG_TESTS)/netlist.py

.PHONY: atpg atpg-check atpg-bad atpg-model-bad

# Python with the SAT solver, in a folder of its own
$(ATPG_PYTHON):
	@echo "atpg: Python environment with $(ATPG_PACKAGES)"
	python3 -m venv $(ATPG_BUILD)/venv
	$(ATPG_BUILD)/venv/bin/pip install --quiet $(ATPG_PACKAGES)

$(ATPG_FAULT_SIM): $(ATPG_TESTS)/fault_sim.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# test model of the capture cycle
$(ATPG_MODEL): $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_SOURCES)
	@mkdir -p $(dir $@)
	@echo "atpg: model of $(ATPG_NETLIST)"
	python3 $(ATPG_TESTS)/atpg_model.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(ATPG_LIBERTY) \
		--out $(dir $@) | tee $(dir $@)/model.log
	@{ echo "netlist $(ATPG_NETLIST)"; echo "netlist_md5 $$(md5sum < $(ATPG_NETLIST) | cut -d' ' -f1)"; \
	   echo "chains_md5 $$(md5sum < $(ATPG_CHAINS) | cut -d' ' -f1)"; \
	   echo "commit $$(git -C $(ATPG_ROOT) describe --always --dirty)"; } | tee $(dir $@)/source.txt

# random and deterministic patterns, with the report
atpg: $(ATPG_PYTHON) $(ATPG_FAULT_SIM) $(ATPG_MODEL)
	@rm -rf $(ATPG_RESULT)
	@mkdir -p $(ATPG_RESULT)
	cd $(ATPG_TESTS) && { $(ATPG_PYTHON) atpg.py --model $(dir $(ATPG_MODEL)) --simulator $(ATPG_FAULT_SIM) \
		--out $(ATPG_RESULT) --threads $(ATPG_THREADS) --budget $(ATPG_BUDGET) --minutes $(ATPG_MINUTES) 2>&1; \
		echo $$? > $(ATPG_RESULT)/status; } | tee $(ATPG_BUILD)/atpg.log; exit $$(cat $(ATPG_RESULT)/status)
	@cp $(ATPG_BUILD)/model/source.txt $(ATPG_RESULT)/source.txt
	@cat $(ATPG_RESULT)/source.txt $(ATPG_RESULT)/report.txt > $(ATPG_BUILD)/report.txt
	@echo "atpg: report in $(ATPG_BUILD)/report.txt"

# simulation copy of the netlist without the cells that have no function
$(ATPG_SIM_NETLIST): $(ATPG_NETLIST) $(ATPG_ROOT)/tests/gate/prepare_netlist.py
	@mkdir -p $(dir $@)
	python3 $(ATPG_ROOT)/tests/gate/prepare_netlist.py $(ATPG_NETLIST) $@

# one simulation of sampled patterns: name, netlist, folder of the vectors, extra plusargs
define atpg_sim
	@mkdir -p $(ATPG_BUILD)/$(1)
	$(ATPG_SIMULATE) --top tb_gate_capture --log $(ATPG_BUILD)/$(1)/run.log $(3)/capture_plan.sv $(ATPG_TB) $(2) \
		$(ATPG_MODELS) -- +patterns=$(3) +label=$(1) +reference=$(3)/reference.mem +inputs=$(3)/capture_inputs.mem \
		+outputs_reference=$(3)/outputs.mem +unknown_allowed=$(ATPG_UNKNOWN) +mismatch_list=$(ATPG_BUILD)/$(1)/mismatches.txt $(4) \
		2>&1 | grep --line-buffered -v -e 'names an instance and a net' -e 'more like \[row' || true
endef

# sampled patterns loaded, captured and unloaded on the netlist, every bit against the prediction
atpg-check: $(ATPG_SIM_NETLIST) $(ATPG_PYTHON) $(ATPG_FAULT_SIM)
	@test -f $(ATPG_RESULT)/patterns.pat || { echo "atpg-check: no patterns, run make atpg first"; exit 1; }
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py sample --model $(dir $(ATPG_MODEL)) --result $(ATPG_RESULT) \
		--simulator $(ATPG_FAULT_SIM) --count $(ATPG_SAMPLE) --out $(ATPG_BUILD)/vectors
	$(call atpg_sim,check,$(ATPG_SIM_NETLIST),$(ATPG_BUILD)/vectors,)
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py verdict --log $(ATPG_BUILD)/check/run.log --label check \
		--expect pass

# a stuck-at fault in a copy of the netlist must give mismatches at exactly the predicted flops, and a wrong
# prediction must fail the check
atpg-bad: $(ATPG_SIM_NETLIST) $(ATPG_PYTHON) $(ATPG_FAULT_SIM)
	@test -f $(ATPG_BUILD)/vectors/reference.mem || { echo "atpg-bad: no sampled patterns, run make atpg-check first"; exit 1; }
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py inject --model $(dir $(ATPG_MODEL)) --result $(ATPG_RESULT) \
		--simulator $(ATPG_FAULT_SIM) --vectors $(ATPG_BUILD)/vectors --netlist $(ATPG_SIM_NETLIST) \
		--out $(ATPG_BUILD)/bad_fault
	$(call atpg_sim,bad_fault,$(ATPG_BUILD)/bad_fault/srx_chip_fault.v,$(ATPG_BUILD)/vectors,)
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py verdict --log $(ATPG_BUILD)/bad_fault/run.log --label bad_fault \
		--expect fail --predicted $(ATPG_BUILD)/bad_fault/predicted.txt \
		--observed $(ATPG_BUILD)/bad_fault/mismatches.txt
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py verdict --log $(ATPG_BUILD)/bad_fault/run.log \
		--label bad_fault_other --expect fail --predicted $(ATPG_BUILD)/bad_fault/predicted_other.txt \
		--observed $(ATPG_BUILD)/bad_fault/mismatches.txt --disagreement
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py flip --vectors $(ATPG_BUILD)/vectors --out $(ATPG_BUILD)/bad_prediction
	$(call atpg_sim,bad_prediction,$(ATPG_SIM_NETLIST),$(ATPG_BUILD)/bad_prediction,)
	cd $(ATPG_TESTS) && $(ATPG_PYTHON) atpg_vectors.py verdict --log $(ATPG_BUILD)/bad_prediction/run.log \
		--label bad_prediction --expect fail --predicted $(ATPG_BUILD)/bad_prediction/predicted.txt \
		--observed $(ATPG_BUILD)/bad_prediction/mismatches.txt

# clock network of the test model on small netlists
ATPG_CASES := $(ATPG_ROOT)/tests/cases/atpg
ATPG_MODEL_BAD := $(ATPG_BUILD)/model_bad
ATPG_MODEL_CASES := clock_inverter_pair clock_inverted clock_both_polarities

# one netlist through the model: name, expected exit status, expected line of the log
define atpg_model_case
	@echo "atpg-model-bad: $(1)"
	@python3 $(ATPG_TESTS)/atpg_model.py --netlist $(ATPG_CASES)/$(1).v --chains $(ATPG_CASES)/scan_chains.csv \
		$(ATPG_LIBERTY) --out $(ATPG_MODEL_BAD)/$(1) > $(ATPG_MODEL_BAD)/$(1).log 2>&1; status=$$?; \
		sed 's/^/    /' $(ATPG_MODEL_BAD)/$(1).log; \
		test $$status -eq $(2) || { echo "atpg-model-bad: $(1) ended with status $$status, expected $(2)"; exit 1; }
	@grep -qxF "$(3)" $(ATPG_MODEL_BAD)/$(1).log || { echo "atpg-model-bad: $(1) lacks the line '$(3)'"; exit 1; }
endef

# an inverter pair in the clock tree must give a model, and a flop clocked through one inverter or a clock net
# reached with both polarities must stop it
atpg-model-bad: $(ATPG_SOURCES) $(ATPG_CASES)/scan_chains.csv $(ATPG_MODEL_CASES:%=$(ATPG_CASES)/%.v)
	@rm -rf $(ATPG_MODEL_BAD)
	@mkdir -p $(ATPG_MODEL_BAD)
	$(call atpg_model_case,clock_inverter_pair,0,atpg_model: clock network of 3 nets to 2 flop clock pins)
	@test -s $(ATPG_MODEL_BAD)/clock_inverter_pair/model.txt || { echo "atpg-model-bad: clock_inverter_pair wrote no model"; exit 1; }
	$(call atpg_model_case,clock_inverted,1,atpg_model: clock net clk_root_n reaches u_second inverted)
	$(call atpg_model_case,clock_both_polarities,1,atpg_model: clock net clk_leaf is reached with both polarities)
	@echo "atpg-model-bad: the inverter pair passed, and the inverted clock pin and the mixed polarities failed as expected"

ifeq ($(ATPG_GOAL_BEFORE),)
.DEFAULT_GOAL := atpg
else
.DEFAULT_GOAL := $(ATPG_GOAL_BEFORE)
endif
