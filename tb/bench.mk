# Long testbench runs

BENCH_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
BENCH_ROOT := $(abspath $(dir $(BENCH_MAKEFILE))..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench_long
BENCH_RESULTS = $(BENCH_BUILD)/results
BENCH_JOBS ?= $(or $(THREADS),4)
BENCH_TIMEOUT ?= 900
BENCH_PYTHON ?= $(or $(PYTHON),python3)
BENCH_GOAL_BEFORE := $(.DEFAULT_GOAL)
export PDK_ROOT ?= /opt/pdk

# sources in the order of the design description, with the kit's SRAM models and the pad and cell stand-ins
BENCH_SOURCES := $(shell cd $(BENCH_ROOT) && $(BENCH_PYTHON) -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")
BENCH_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(wildcard $(BENCH_ROOT)/tests/models/*.v)
BENCH_BINARY := $(BENCH_BUILD)/obj/srx_tb

# run name and plusargs
BENCH_LONG := skew_max_a skew_max_b end_slips_a end_slips_b fifo_resets_miss1 replace_pairs adc_fast_long \
	out_port_reset late_placement_a late_placement_b skew_half_b skew_half_a skew_near_half_b skew_near_half_a \
	alone_slips_a alone_slips_b near_half_noise near_half_fraction both_return_a both_return_b skew_reads \
	near_half_same near_half_fixed near_half_fixed_close near_half_held near_half_margin near_half_blocked_a \
	near_half_blocked_b
skew_max_a_args := +test=skew_max
skew_max_b_args := +test=skew_max +skew=-10168
end_slips_a_args := +test=end_slips +satellite=A
end_slips_b_args := +test=end_slips +satellite=B
fifo_resets_miss1_args := +test=fifo_resets +sync_config=110c
replace_pairs_args := +test=replace_pairs
adc_fast_long_args := +test=adc_fast +offset_symbols=16000
out_port_reset_args := +test=out_port_reset
late_placement_a_args := +test=late_placement
late_placement_b_args := +test=late_placement +skew=-297 +satellite=B
skew_half_b_args := +test=skew_half
skew_half_a_args := +test=skew_half +skew=528
skew_near_half_b_args := +test=skew_half +near_half
skew_near_half_a_args := +test=skew_half +near_half +skew=528
alone_slips_a_args := +test=alone_slips +satellite=A
alone_slips_b_args := +test=alone_slips +satellite=B
near_half_noise_args := +test=near_half_noise
near_half_fraction_args := +test=near_half_fraction
both_return_a_args := +test=both_return
both_return_b_args := +test=both_return +satellite=B
skew_reads_args := +test=skew_reads
near_half_same_args := +test=near_half_same
near_half_fixed_args := +test=near_half_fixed
near_half_fixed_close_args := +test=near_half_fixed_close
near_half_held_args := +test=near_half_held
near_half_margin_args := +test=near_half_margin
near_half_blocked_a_args := +test=near_half_blocked +satellite=A +seed=7
near_half_blocked_b_args := +test=near_half_blocked +satellite=B +seed=16

.PHONY: bench-long bench-build $(addprefix bench-,$(BENCH_LONG))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(addprefix $(BENCH_ROOT)/,$(BENCH_SOURCES) design.json) $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building srx_tb with Verilator"
	@cd $(BENCH_ROOT) && verilator --binary --timing -j $(BENCH_JOBS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--top-module srx_tb --Mdir $(BENCH_BUILD)/obj -o srx_tb $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

# One run passes when it exits cleanly within the time limit, with BENCH PASS as its verdict and no
# failure, error or assertion in its log.
$(addprefix bench-,$(BENCH_LONG)): bench-%: $(BENCH_BINARY)
	@mkdir -p $(BENCH_RESULTS)
	@rm -f $(BENCH_RESULTS)/$*
	@echo "bench: $* ($($*_args))"
	@start=$$(date +%s%N); \
	cd $(BENCH_ROOT) && timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) $($*_args) > $(BENCH_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	simulated=$$(sed -n 's/^summary: .*, \([0-9.]*\) us$$/\1/p; s/^BENCH FAIL: .*(at \([0-9.]*\) us)$$/\1/p' \
		$(BENCH_BUILD)/$*.log | tail -1); \
	verdict=$$(grep -h "^BENCH " $(BENCH_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
		&& ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BENCH_BUILD)/$*.log; then \
		result=PASS; \
	elif [ $$status -eq 124 ]; then \
		result=TIMEOUT; \
	else \
		result=FAIL; \
	fi; \
	grep -h "SKEW reads\|DESKEW_STATUS\|^near_half_[a-z_]*: round [0-9]*, [AB] leads\|^end_slips: *[0-9]\|^end_slips: position\|^alone_slips: round\|^both_return: return [0-9]*, [0-9]* frames ended\|not confirmed again in\|^out_port_reset: .*late changes\|^FIGURE\|^port timing\|^summary\|BENCH FAIL" \
		$(BENCH_BUILD)/$*.log | sed 's/^/  /'; \
	echo "$* $$result $$seconds $${simulated:--}" > $(BENCH_RESULTS)/$*; \
	echo "bench: $* $$result in $$seconds s"; \
	[ $$result = PASS ]

# every long run, to the end, then the table; fails if a run failed or did not run
bench-long: $(BENCH_BINARY)
	@rm -rf $(BENCH_RESULTS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) -f $(BENCH_MAKEFILE) $(addprefix bench-,$(BENCH_LONG)) || status=1; \
	echo; echo "bench: long runs"; \
	for name in $(BENCH_LONG); do \
		if [ -f $(BENCH_RESULTS)/$$name ]; then cat $(BENCH_RESULTS)/$$name; else echo "$$name NOT-RUN - -"; fi; \
	done | awk '{ printf "  %-21s %-8s %8s s %12s us simulated\n", $$1, $$2, $$3, $$4 } \
		$$2 == "PASS" { passed++ } $$2 != "PASS" { failed++ } \
		END { printf "bench: %d passed, %d failed\n", passed, failed; exit (failed > 0) }' || status=1; \
	exit $$status

# Random start state: every register begins at Verilator's random value for the seed, before the first
# reset, and the assertions must hold from there
RANDOM_START_TEST ?= bist
RANDOM_START_SEEDS ?= 120
RANDOM_START_DIR = $(BENCH_BUILD)/random_start/$(RANDOM_START_TEST)
RANDOM_START_RUNS := $(addprefix bench-random-start-,$(shell seq 1 $(RANDOM_START_SEEDS)))

.PHONY: bench-random-start $(RANDOM_START_RUNS)

# A seed passes as a long run does. A seed whose log shows an assertion counts as ASSERTION, whatever its end.
$(RANDOM_START_RUNS): bench-random-start-%: $(BENCH_BINARY)
	@mkdir -p $(RANDOM_START_DIR)
	@log=$(RANDOM_START_DIR)/$*.log; \
	cd $(BENCH_ROOT) && timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) +test=$(RANDOM_START_TEST) \
		+verilator+rand+reset+2 +verilator+seed+$* > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -h "^BENCH " $$log | tail -1); \
	first=$$(grep -m1 "Assertion failed" $$log | sed 's/^.*%Error: //'); \
	if [ -n "$$first" ]; then \
		result=ASSERTION; \
	elif [ $$status -eq 124 ]; then \
		result=TIMEOUT; \
	elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
		result=PASS; \
	else \
		result=FAIL; \
	fi; \
	echo "$* $$result $$first" > $(RANDOM_START_DIR)/$*.result; \
	echo "bench: random start $(RANDOM_START_TEST) seed $* $$result$${first:+ ($$first)}"; \
	[ $$result = PASS ]

# every seed, to the end, then the count by result and by assertion; fails if a seed failed or did not run
bench-random-start: $(BENCH_BINARY)
	@rm -rf $(RANDOM_START_DIR)
	@echo "bench: random start, +test=$(RANDOM_START_TEST), seeds 1 to $(RANDOM_START_SEEDS)"
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) -f $(BENCH_MAKEFILE) $(RANDOM_START_RUNS) || status=1; \
	echo; echo "bench: random start, +test=$(RANDOM_START_TEST)"; \
	for seed in $$(seq 1 $(RANDOM_START_SEEDS)); do \
		if [ -f $(RANDOM_START_DIR)/$$seed.result ]; then cat $(RANDOM_START_DIR)/$$seed.result; \
		else echo "$$seed NOT-RUN"; fi; \
	done | awk '{ count[$$2]++; seeds++ } \
		$$2 == "ASSERTION" { message = $$0; sub(/^[0-9]+ ASSERTION /, "", message); fired[message]++ } \
		END { for (result in count) printf "  %-10s %4d seeds\n", result, count[result]; \
			for (message in fired) printf "  %4d x %s\n", fired[message], message; \
			printf "bench: %d of %d seeds passed\n", count["PASS"], seeds; exit (seeds == 0 || count["PASS"] != seeds) }' \
		|| status=1; \
	exit $$status

# keep the including Makefile's default goal
ifeq ($(BENCH_GOAL_BEFORE),)
.DEFAULT_GOAL := bench-long
else
.DEFAULT_GOAL := $(BENCH_GOAL_BEFORE)
endif
