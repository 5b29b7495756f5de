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

.PHONY: gate gate-scan gate-reset gate-bist gate-capture gate-capture-corners gate-bad gate-bad-capture gate-netlist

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

# run one simulation and keep its verdict and wall time: name, folder, top, sources, plusargs and, for a
# run with delays, the simulator command
# The warnings about the lockup latches' tie cells, whose instances and nets share names, are left out.
define gate_sim
	@mkdir -p $(GATE_RESULTS) $(2)
	@start=$$(date +%s%N); \
	if $(or $(6),$(GATE_SIMULATE)) --top $(3) --log $(2)/run.log $(4) -- $(5) 2>&1 \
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

# 4. capture cycle with the layout's delays, compared with the same patterns without delays
# A run with delays simulates only 10 to 15 shift cycles a second, so the patterns are split into groups that
# run side by side on one thread each, every group loading, capturing and unloading its own.
GATE_CORNERS := fast slow
GATE_SDF_CORNER ?= fast
GATE_SDF := $(GATE_BUILD)/sdf/srx_chip_$(GATE_SDF_CORNER).sdf
GATE_SDF_WRITTEN := $(GATE_BUILD)/sdf/srx_chip_$(GATE_SDF_CORNER)_written.sdf
GATE_SDF_SRAM := $(GATE_BUILD)/sdf/srx_chip_$(GATE_SDF_CORNER)_sram.sdf
GATE_SDF_LEFT_OUT := $(basename $(GATE_SDF)).left_out
GATE_CAPTURE := capture_$(GATE_SDF_CORNER)
GATE_BAD_CAPTURE := bad_capture_skew_$(GATE_SDF_CORNER)
GATE_CAPTURE_GROUPS ?= $(GATE_THREADS)
GATE_CAPTURE_PATTERNS ?= 3
GATE_BAD_CAPTURE_PATTERNS ?= 1
GATE_CAPTURE_RUNS := $(addprefix gate-capture-,$(shell seq $(GATE_CAPTURE_GROUPS)))
GATE_CAPTURE_CHIP := $(GATE_TESTS)/tb_gate_capture.sv $(GATE_CHIP)
# Only the SRAM wrappers' read registers may be unknown in the reference, because the macros hold no data
# that the patterns define.
GATE_CAPTURE_UNKNOWN := .u_sram.read_data
GATE_REFERENCE := $(GATE_ROOT)/tools/simulate.sh --threads 1 --no-specify --define FUNCTIONAL
# Hold is timed on the shortest value of each delay at the fast corner, setup on the longest at the slow one.
GATE_SDF_DELAYS := $(if $(filter slow,$(GATE_SDF_CORNER)),max,min)
GATE_TIMED := $(GATE_ROOT)/tools/simulate.sh --threads 1 --timing-x --sdf-delays $(GATE_SDF_DELAYS)

# write the corner's delays, copy the SRAM read paths onto the self-test clock, then give both edges of
# every checked pin a common window
$(GATE_SDF): $(GATE_LAYOUT)/final/srx_chip.odb $(GATE_LAYOUT)/final/srx_chip.spef $(GATE_TESTS)/write_sdf.tcl \
		$(GATE_NETLIST) $(GATE_TESTS)/sdf_left_out.py $(GATE_TESTS)/sdf_sram.py $(GATE_TESTS)/sdf_windows.py
	@mkdir -p $(dir $@)
	@echo "gate: delays of the $(GATE_SDF_CORNER) corner from $(GATE_LAYOUT)/final"
	cd $(GATE_ROOT) && FLOW_BUILD=$(GATE_LAYOUT) FLOW_THREADS=$(GATE_THREADS) GATE_SDF=$(GATE_SDF_WRITTEN) \
		GATE_SDF_CORNER=$(GATE_SDF_CORNER) $(PNR_CMD) $(GATE_TESTS)/write_sdf.tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; rm -f $(GATE_SDF_WRITTEN); exit 1; }
	@grep '^worst slack' $(basename $@).log
	python3 $(GATE_TESTS)/sdf_sram.py $(GATE_SDF_WRITTEN) --out $(GATE_SDF_SRAM) \
		|| { rm -f $(GATE_SDF_SRAM); exit 1; }
	python3 $(GATE_TESTS)/sdf_windows.py $(GATE_SDF_SRAM) --delays $(GATE_SDF_DELAYS) --out $@ \
		--report $(basename $@).windows || { rm -f $@; exit 1; }
	python3 $(GATE_TESTS)/sdf_left_out.py $(GATE_NETLIST) $@ --out $(GATE_SDF_LEFT_OUT) || { rm -f $@; exit 1; }

# fail a timed run whose file was not annotated in full, whose checks the simulator could not time as the
# file says, or that broke a timing check: name, folder, SDF
# Wires to the antenna diodes and bond pads, which the simulation netlist leaves out, stay unresolved.
define gate_annotation
	@log=$(2)/run.log; left_out=$$(cat $(GATE_SDF_LEFT_OUT)); \
	all='cells ([0-9]+) of \1, paths ([0-9]+) of \2, checks ([0-9]+) of \3, wires [0-9]+ of [0-9]+'; \
	if grep -Eq "^simulate: sdf $(3): $$all \($$left_out unresolved\), 0 parse errors, 0 entries skipped$$" $$log \
		&& grep -Eq "^simulate: sdf $(3): delayed signals for [0-9]+ checks, 0 looser than the file, 0 infeasible$$" $$log \
		&& grep -q '^simulate: 0 timing violations$$' $$log; then \
		echo "gate: $(1) annotated in full, $$left_out wires to left-out cells, every check as in the file," \
			"no timing violation" | tee $(2)/annotation.txt; \
	else \
		echo "gate: $(1) FAIL, annotation incomplete, checks not as in the file or timing violations" \
			| tee $(2)/annotation.txt; \
		grep '^simulate:' $$log | tee -a $(2)/annotation.txt; \
		echo "$(1) FAIL $$(cut -d' ' -f3 $(GATE_RESULTS)/$(1))" > $(GATE_RESULTS)/$(1); \
	fi
endef

# patterns, a run without delays that writes the reference, then the run with delays:
# folder, patterns, SDF, name, group
define gate_capture
	python3 $(GATE_TESTS)/capture_patterns.py --chains $(GATE_CHAINS) --out $(1) --patterns $(2) --group $(5)
	@rm -f $(1)/reference.mem
	$(call gate_sim,$(4)_ref,$(1)/reference,tb_gate_capture,$(1)/capture_plan.sv $(GATE_CAPTURE_CHIP),\
		+patterns=$(1) +label=$(4)_ref +reference_out=$(1)/reference.mem +unknown_allowed=$(GATE_CAPTURE_UNKNOWN),\
		$(GATE_REFERENCE))
	$(call gate_sim,$(4),$(1)/timed,tb_gate_capture,$(1)/capture_plan.sv $(GATE_CAPTURE_CHIP),\
		+patterns=$(1) +label=$(4) +reference=$(1)/reference.mem +unknown_list=$(1)/timed/unknown.txt \
		+unknown_allowed=$(GATE_CAPTURE_UNKNOWN),\
		$(GATE_TIMED) --timing-report $(1)/timed/violations.tsv --sdf tb_gate_capture.dut=$(strip $(3)))
	$(call gate_annotation,$(4),$(1)/timed,$(strip $(3)))
endef

$(GATE_CAPTURE_RUNS): gate-capture-%: $(GATE_NETLIST) $(GATE_SDF)
	$(call gate_capture,$(GATE_BUILD)/$(GATE_CAPTURE)/group_$*,$(GATE_CAPTURE_PATTERNS),$(GATE_SDF),$(GATE_CAPTURE)_$*,$*)

gate-capture: $(GATE_NETLIST) $(GATE_SDF)
	@rm -f $(GATE_RESULTS)/$(GATE_CAPTURE) $(GATE_RESULTS)/$(GATE_CAPTURE)_*
	@echo "gate: $(GATE_CAPTURE), $(GATE_CAPTURE_GROUPS) groups of $(GATE_CAPTURE_PATTERNS) patterns side by side"
	@start=$$(date +%s%N); \
	$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) -j $(GATE_CAPTURE_GROUPS) $(GATE_CAPTURE_RUNS); \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	result=PASS; \
	for group in $$(seq $(GATE_CAPTURE_GROUPS)); do \
		for run in $(GATE_CAPTURE)_$${group}_ref $(GATE_CAPTURE)_$$group; do \
			grep -q PASS $(GATE_RESULTS)/$$run 2>/dev/null || result=FAIL; \
		done; \
	done; \
	cat $(GATE_BUILD)/$(GATE_CAPTURE)/group_*/timed/run.log | awk -v result=$$result ' \
		/^$(GATE_CAPTURE)_[0-9]+: [0-9]+ unloaded bits, / { bits += $$2; compared += $$5; unknown += $$7 } \
		/^$(GATE_CAPTURE)_[0-9]+: [0-9]+ unknown bits in this unload/ { timed_unknown += $$2 } \
		END { printf "gate: $(GATE_CAPTURE) %s, %d unloaded bits, %d compared, %d unknown in the reference, " \
			"%d unknown with delays\n", result, bits, compared, unknown, timed_unknown }'; \
	echo "$(GATE_CAPTURE) $$result $$seconds" > $(GATE_RESULTS)/$(GATE_CAPTURE); \
	echo "gate: $(GATE_CAPTURE) $$result in $$seconds s"; \
	[ $$result = PASS ]

# capture at every corner, each with its own delays
gate-capture-corners:
	@status=0; \
	for corner in $(GATE_CORNERS); do \
		$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) gate-capture GATE_SDF_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# the former ring_clk tree 4 ns late, so the ring side takes the core side's new values at the capture edge
# The run must fail on captured values alone, with the loads and unloads right and the file annotated in full.
gate-bad-capture: $(GATE_NETLIST) $(GATE_SDF)
	@rm -f $(GATE_RESULTS)/$(GATE_BAD_CAPTURE)*
	@mkdir -p $(GATE_BUILD)/$(GATE_BAD_CAPTURE)
	python3 $(GATE_TESTS)/capture_skew.py $(GATE_SDF) $(GATE_BUILD)/$(GATE_BAD_CAPTURE)/skew.sdf \
		--instance u_core.u_clock_reset.u_ring_clock_mux.u_mux --delay 4.0
	$(call gate_capture,$(GATE_BUILD)/$(GATE_BAD_CAPTURE),$(GATE_BAD_CAPTURE_PATTERNS),\
		$(GATE_BUILD)/$(GATE_BAD_CAPTURE)/skew.sdf,$(GATE_BAD_CAPTURE),1)
	@name=$(GATE_BAD_CAPTURE); folder=$(GATE_BUILD)/$$name; \
	if ! grep -q PASS $(GATE_RESULTS)/$${name}_ref 2>/dev/null; then \
		echo "gate-bad: $$name has no reference without delays"; exit 1; \
	elif ! grep -q FAIL $(GATE_RESULTS)/$$name 2>/dev/null; then \
		echo "gate-bad: $$name passed or did not run, expected FAIL"; exit 1; \
	elif ! grep -q 'annotated in full' $$folder/timed/annotation.txt 2>/dev/null; then \
		echo "gate-bad: $$name failed on its annotation or timing checks"; exit 1; \
	elif grep -q "^$$name: 0 load errors, [1-9][0-9]* capture errors, 0 unload errors, [1-9][0-9]* mismatches" \
		$$folder/timed/run.log; then \
		echo "gate-bad: $$name failed as expected, on captured values only"; \
	else echo "gate-bad: $$name failed, but not on captured values alone"; exit 1; fi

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
	for corner in $(GATE_CORNERS); do \
		$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) gate-bad-capture GATE_SDF_CORNER=$$corner || status=1; \
	done; \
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
	for target in gate-scan gate-reset gate-bist gate-capture-corners gate-bad; do \
		$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) $$target || status=1; \
	done; \
	echo; echo "gate: results"; cat $(GATE_BUILD)/netlist/source.txt | sed 's/^/  /'; \
	for check in scan reset bist $(addprefix capture_,$(GATE_CORNERS)) bad_scan_swap bad_scan_length bad_reset bad_bist \
		$(addprefix bad_capture_skew_,$(GATE_CORNERS)); do \
		if [ -f $(GATE_RESULTS)/$$check ]; then cat $(GATE_RESULTS)/$$check; else echo "$$check NOT-RUN -"; fi; \
	done | awk '{ printf "  %-22s %-8s %6s s\n", $$1, $$2, $$3 }'; \
	if [ $$status -eq 0 ]; then echo "gate: PASS"; else echo "gate: FAIL"; fi; \
	exit $$status

ifeq ($(GATE_GOAL_BEFORE),)
.DEFAULT_GOAL := gate
else
.DEFAULT_GOAL := $(GATE_GOAL_BEFORE)
endif
