# Gate-level checks on the layout netlist

GATE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
GATE_ROOT := $(abspath $(dir $(GATE_MAKEFILE))../..)
GATE_GOAL_BEFORE := $(.DEFAULT_GOAL)
ifndef PNR_CMD
include $(GATE_ROOT)/tools/tools.mk
endif
export PDK_ROOT ?= /opt/pdk

GATE_LAYOUT ?= $(GATE_ROOT)/build/srx_chip
GATE_BUILD ?= $(GATE_ROOT)/build/gate
GATE_THREADS ?= 4
GATE_SIMULATE := $(GATE_ROOT)/tools/simulate.sh --threads $(GATE_THREADS) --no-specify --define FUNCTIONAL
GATE_TESTS := $(GATE_ROOT)/tests/gate
GATE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(GATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GATE_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
	$(GATE_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATE_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(GATE_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_NETLIST := $(GATE_BUILD)/netlist/srx_chip_sim.v
GATE_CHAINS := $(GATE_BUILD)/netlist/scan_chains.csv
GATE_RESULTS := $(GATE_BUILD)/results
GATE_CHIP := $(GATE_NETLIST) $(GATE_MODELS)
GATE_HARNESS := $(GATE_TESTS)/gate_harness.sv

# the routed netlist when there is one, else one written from the placed layout
GATE_FINAL := $(wildcard $(GATE_LAYOUT)/final/srx_chip.v)
GATE_SOURCE := $(or $(GATE_FINAL),$(GATE_BUILD)/netlist/placed.v)

.PHONY: gate gate-scan gate-reset gate-bist gate-bad gate-netlist

$(GATE_BUILD)/netlist/placed.v: $(GATE_LAYOUT)/5_place_detail.odb $(GATE_TESTS)/write_placed_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "gate: netlist written from the placed layout"
	cd $(GATE_ROOT) && FLOW_BUILD=$(GATE_LAYOUT) GATE_PLACED_NETLIST=$@ $(PNR_CMD) \
		$(GATE_TESTS)/write_placed_netlist.tcl > $(GATE_BUILD)/netlist/write.log 2>&1 \
		|| { tail -20 $(GATE_BUILD)/netlist/write.log; exit 1; }

$(GATE_NETLIST): $(GATE_SOURCE) $(GATE_LAYOUT)/scan_chains.csv $(GATE_TESTS)/prepare_netlist.py
	@mkdir -p $(dir $@)
	@echo "gate: netlist $(GATE_SOURCE)"
	cp $(GATE_LAYOUT)/scan_chains.csv $(GATE_CHAINS)
	python3 $(GATE_TESTS)/prepare_netlist.py $(GATE_SOURCE) $@
	@{ echo "netlist $(GATE_SOURCE)"; echo "netlist_md5 $$(md5sum < $(GATE_SOURCE) | cut -d' ' -f1)"; \
	   echo "netlist_time $$(date -u -r $(GATE_SOURCE) '+%Y-%m-%d %H:%M')"; \
	   echo "chains_md5 $$(md5sum < $(GATE_CHAINS) | cut -d' ' -f1)"; \
	   echo "commit $$(git -C $(GATE_ROOT) describe --always --dirty)"; } | tee $(GATE_BUILD)/netlist/source.txt

gate-netlist: $(GATE_NETLIST)

# run one simulation and keep its verdict and wall time: name, folder, top, sources, plusargs
# The warnings about the lockup latches' tie cells, whose instances and nets share names, are left out.
define gate_sim
	@mkdir -p $(GATE_RESULTS) $(2)
	@start=$$(date +%s%N); \
	if $(GATE_SIMULATE) --top $(3) --log $(2)/run.log $(4) -- $(5) 2>&1 \
		| grep --line-buffered -v -e 'names an instance and a net' -e 'more like \[row' \
		&& grep -q '^PASS' $(2)/run.log; \
	then result=PASS; else result=FAIL; fi; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	echo "$(1) $$result $$seconds" > $(GATE_RESULTS)/$(1); \
	echo "gate: $(1) $$result in $$seconds s"
endef

# 1. scan shift through every chain
gate-scan: $(GATE_NETLIST)
	python3 $(GATE_TESTS)/scan_patterns.py --chains $(GATE_CHAINS) --out $(GATE_BUILD)/scan
	$(call gate_sim,scan,$(GATE_BUILD)/scan,tb_gate_scan,\
		$(GATE_BUILD)/scan/scan_plan.sv $(GATE_TESTS)/tb_gate_scan.sv $(GATE_CHIP),+patterns=$(GATE_BUILD)/scan)
	@grep -q PASS $(GATE_RESULTS)/scan

# 2. four-state reset from X
gate-reset: $(GATE_NETLIST)
	$(call gate_sim,reset,$(GATE_BUILD)/reset,tb_gate_reset,$(GATE_HARNESS) $(GATE_TESTS)/tb_gate_reset.sv $(GATE_CHIP),)
	@grep -q PASS $(GATE_RESULTS)/reset

# 3. memory self-test over the ring
gate-bist: $(GATE_NETLIST)
	$(call gate_sim,bist,$(GATE_BUILD)/bist,tb_gate_bist,$(GATE_HARNESS) $(GATE_TESTS)/tb_gate_bist.sv $(GATE_CHIP),)
	@grep -q PASS $(GATE_RESULTS)/bist

# each check on a faulty input must fail
gate-bad: $(GATE_NETLIST)
	python3 $(GATE_TESTS)/scan_patterns.py --chains $(GATE_CHAINS) --out $(GATE_BUILD)/bad_scan_swap --swap 1,100,101
	$(call gate_sim,bad_scan_swap,$(GATE_BUILD)/bad_scan_swap,tb_gate_scan,\
		$(GATE_BUILD)/bad_scan_swap/scan_plan.sv $(GATE_TESTS)/tb_gate_scan.sv $(GATE_CHIP),\
		+patterns=$(GATE_BUILD)/bad_scan_swap)
	python3 $(GATE_TESTS)/scan_patterns.py --chains $(GATE_CHAINS) --out $(GATE_BUILD)/bad_scan_length --drop 2,500
	$(call gate_sim,bad_scan_length,$(GATE_BUILD)/bad_scan_length,tb_gate_scan,\
		$(GATE_BUILD)/bad_scan_length/scan_plan.sv $(GATE_TESTS)/tb_gate_scan.sv $(GATE_CHIP),\
		+patterns=$(GATE_BUILD)/bad_scan_length)
	$(call gate_sim,bad_reset,$(GATE_BUILD)/bad_reset,tb_gate_reset,\
		$(GATE_HARNESS) $(GATE_TESTS)/tb_gate_reset.sv $(GATE_CHIP),+no_reset)
	$(call gate_sim,bad_bist,$(GATE_BUILD)/bad_bist,tb_gate_bist,\
		$(GATE_HARNESS) $(GATE_TESTS)/tb_gate_bist.sv $(GATE_CHIP),+stuck_sram=3)
	@status=0; \
	for check in bad_scan_swap bad_scan_length bad_reset bad_bist; do \
		if grep -q PASS $(GATE_RESULTS)/$$check; then echo "gate-bad: $$check passed, expected FAIL"; status=1; \
		else echo "gate-bad: $$check failed as expected"; fi; \
	done; \
	if grep -q '^bist: BIST_FAIL 0x008$$' $(GATE_BUILD)/bad_bist/run.log; then \
		echo "gate-bad: stuck bit in SRAM 3 reported as BIST_FAIL 0x008"; \
	else echo "gate-bad: BIST_FAIL is not 0x008 for the stuck bit in SRAM 3"; status=1; fi; \
	exit $$status

# every check, then a table of the results
gate:
	@rm -rf $(GATE_RESULTS)
	@status=0; \
	for target in gate-scan gate-reset gate-bist gate-bad; do \
		$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) $$target || status=1; \
	done; \
	echo; echo "gate: results"; cat $(GATE_BUILD)/netlist/source.txt | sed 's/^/  /'; \
	for check in scan reset bist bad_scan_swap bad_scan_length bad_reset bad_bist; do \
		if [ -f $(GATE_RESULTS)/$$check ]; then cat $(GATE_RESULTS)/$$check; else echo "$$check NOT-RUN -"; fi; \
	done | awk '{ printf "  %-16s %-8s %6s s\n", $$1, $$2, $$3 }'; \
	if [ $$status -eq 0 ]; then echo "gate: PASS"; else echo "gate: FAIL"; fi; \
	exit $$status

ifeq ($(GATE_GOAL_BEFORE),)
.DEFAULT_GOAL := gate
else
.DEFAULT_GOAL := $(GATE_GOAL_BEFORE)
endif
