# Unit tests

UNITS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
UNITS_ROOT := $(abspath $(dir $(UNITS_MAKEFILE))../..)
UNITS_BUILD ?= $(UNITS_ROOT)/build/units
UNITS_RESULTS = $(UNITS_BUILD)/results
UNITS_GOAL_BEFORE := $(.DEFAULT_GOAL)
UNITS_JOBS ?= 1
export PDK_ROOT ?= /opt/pdk

UNIT_NAMES := adc_frontend demodulator frame_sync deskew out_port viterbi combiner sample_fifo ring_if reg_node \
	mbist clock_reset
UNIT_VERILATOR := $(foreach unit,$(UNIT_NAMES),unit-$(unit)-verilator)
UNIT_SIMULATOR := $(foreach unit,$(UNIT_NAMES),unit-$(unit)-simulator)

# one unit in one simulator: a folder with a Makefile has the targets verilator and simulator, the others a run.sh
unit_command = $(if $(filter model,$(2)),BUILD_DIR=$(UNITS_BUILD)/$(1) $(UNITS_ROOT)/tests/units/$(1)/run.sh,\
	$(if $(wildcard $(UNITS_ROOT)/tests/units/$(1)/Makefile),\
	$(MAKE) --no-print-directory -C $(UNITS_ROOT)/tests/units/$(1) $(2) BUILD=$(UNITS_BUILD)/$(1),\
	BUILD_DIR=$(UNITS_BUILD)/$(1) $(UNITS_ROOT)/tests/units/$(1)/run.sh $(2)))

# run, time and record one unit
define unit_run
	@mkdir -p $(UNITS_RESULTS)
	@rm -f $(UNITS_RESULTS)/$(1).$(2)
	@echo "units: $(1) in $(2)"
	@start=$$(date +%s%N); \
	if $(call unit_command,$(1),$(2)); then result=PASS; else result=FAIL; fi; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	echo "$(1) $(2) $$result $$seconds" > $(UNITS_RESULTS)/$(1).$(2); \
	echo "units: $(1) in $(2): $$result in $$seconds s"; \
	[ $$result = PASS ]
endef

# run a list of targets to the end, UNITS_JOBS at a time, then print every result and fail if any failed or
# did not run
define units_summary
	@rm -rf $(UNITS_RESULTS)
	@start=$$(date +%s%N); status=0; \
	$(MAKE) --no-print-directory -j$(UNITS_JOBS) -k -f $(UNITS_MAKEFILE) $(2) || status=1; \
	wall=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	echo; echo "units: results"; \
	for target in $(1); do \
		name=$${target#unit-}; unit=$${name%-*}; tool=$${name##*-}; \
		if [ -f $(UNITS_RESULTS)/$$unit.$$tool ]; then \
			cat $(UNITS_RESULTS)/$$unit.$$tool; \
		else \
			echo "$$unit $$tool NOT-RUN -"; \
		fi; \
	done | awk '{ printf "  %-14s %-10s %-8s %8s s\n", $$1, $$2, $$3, $$4 } \
		$$3 == "PASS" { passed++ } $$3 != "PASS" { failed++ } $$4 != "-" { total += $$4 } \
		END { printf "units: %d passed, %d failed, %.1f s in the tests\n", passed, failed, total; exit (failed > 0) }' \
		|| status=1; \
	echo "units: $$wall s wall time"; \
	exit $$status
endef

.PHONY: units units-verilator units-simulator units-clean units-every unit-receiver unit-receiver-model \
	$(addprefix unit-,$(UNIT_NAMES)) $(UNIT_VERILATOR) $(UNIT_SIMULATOR)

# every unit in Verilator and in the simulator, and the receiver model
units:
	$(call units_summary,$(UNIT_VERILATOR) $(UNIT_SIMULATOR) unit-receiver-model,units-every)

units-verilator:
	$(call units_summary,$(UNIT_VERILATOR),$(UNIT_VERILATOR))

units-simulator:
	$(call units_summary,$(UNIT_SIMULATOR),$(UNIT_SIMULATOR))

# Run the simulator's units only after all Verilator units, because a unit's two runs share the vectors that
# the first of them generates.
units-every: $(UNIT_VERILATOR) .WAIT $(UNIT_SIMULATOR) unit-receiver-model

# single units
$(addprefix unit-,$(UNIT_NAMES)): unit-%: unit-%-verilator unit-%-simulator

$(UNIT_VERILATOR): unit-%-verilator:
	$(call unit_run,$*,verilator)

$(UNIT_SIMULATOR): unit-%-simulator:
	$(call unit_run,$*,simulator)

unit-receiver: unit-receiver-model

unit-receiver-model:
	$(call unit_run,receiver,model)

units-clean:
	rm -rf $(UNITS_BUILD)

# keep the including Makefile's default goal
ifeq ($(UNITS_GOAL_BEFORE),)
.DEFAULT_GOAL := units
else
.DEFAULT_GOAL := $(UNITS_GOAL_BEFORE)
endif
