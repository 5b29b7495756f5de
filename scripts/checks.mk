# Targets that sign-off does not measure

# The full sign-off run sets the power workload to the peak run, so its ir folder is the peak's.
PEAK_RUN ?= build/signoff-full
DECODE_RUN ?= build/signoff-decode
FINAL_DEF ?= $(B)/final/srx_chip.def
FINAL_NETLIST ?= $(B)/final/srx_chip.v
FLOW_SETTINGS ?= flow/settings.tcl
CHECKS_OUT := $(B)/checks

.PHONY: checks checks-bad check-ir check-em check-utilization check-gating check-dynamic decap-capacitance signoff-paths \
	signoff-paths-bad power-peak power-decode drop-maps drop-map-bad check-crosstalk crosstalk-bad

checks: check-ir check-em check-utilization check-gating check-crosstalk check-dynamic

# static drop and current density at 1.25 times the peak power
check-ir:
	$(PYTHON) scripts/check_ir.py --ir $(PEAK_RUN)/ir
check-em:
	$(PYTHON) scripts/check_em.py --ir $(PEAK_RUN)/ir --def $(FINAL_DEF)

# droop of the core supply in one clock cycle at 1.25 times the power, held up by the decap cells alone
# The integration notes ask the package and board for at most these charges a cycle beyond what the
# decap cells give within the 60 mV budget.
PACKAGE_CHARGE_PEAK_PC ?= 600
PACKAGE_CHARGE_DECODE_PC ?= 20
check-dynamic:
	$(PYTHON) scripts/check_dynamic.py --power peak=$(PEAK_RUN) --power decode=$(DECODE_RUN) --def $(FINAL_DEF) \
		--capacitance scripts/decap_capacitance.csv --supply 1.2 --period 8.4688 --scale 1.25 --budget-mv 60 \
		--package-max peak=$(PACKAGE_CHARGE_PEAK_PC) --package-max decode=$(PACKAGE_CHARGE_DECODE_PC)

# capacitance of the decap cells from the kit's models, the table that the dynamic check reads
decap-capacitance:
	$(PYTHON) scripts/decap_capacitance.py

# core utilization and clock gating of the final layout
check-utilization:
	$(PYTHON) scripts/check_utilization.py --def $(FINAL_DEF) --settings $(FLOW_SETTINGS)
# Every flip-flop of the demodulators and the decoder is behind a clock gate, except the registers
# listed with their reasons in GATING_LIST.
GATING_LIST ?= scripts/ungated_registers.txt
check-gating:
	$(PYTHON) scripts/check_gating.py --netlist $(FINAL_NETLIST) --list $(GATING_LIST)

# power and drop of the peak workload alone, the configured self-test window
power-peak: $(B)/9_finish.odb
	signoff run signoff/srx_chip.toml --only power,ir -j $(THREADS) --out build/signoff-peak

# The window is the decode run's rate window, whose edges the bench prints as figures. A copy of the
# configuration with only the power workload changed keeps the peak run as the one that sign-off judges.
DECODE_WORKLOAD ?= test=workload
DECODE_FROM_NS ?= "decode_start_ns"
DECODE_TO_NS ?= "decode_end_ns"
DECODE_CONFIG := $(B)/decode/srx_chip.toml
power-decode: $(B)/9_finish.odb
	@mkdir -p $(dir $(DECODE_CONFIG))
	sed -e 's/^workload = .*/workload = "$(DECODE_WORKLOAD)"/' -e 's/^from_ns = .*/from_ns = $(DECODE_FROM_NS)/' \
		-e 's/^to_ns = .*/to_ns = $(DECODE_TO_NS)/' signoff/srx_chip.toml > $(DECODE_CONFIG)
	test $$(diff signoff/srx_chip.toml $(DECODE_CONFIG) | grep -c '^>') -eq 3
	signoff run $(DECODE_CONFIG) --only power,ir -j $(THREADS) --out build/signoff-decode

# drop maps of both rails at 1.25 times the peak run's power
DROP_MAPS := doc/images/drop_vdd.png doc/images/drop_vss.png
drop-maps:
	$(PYTHON_GDS) scripts/drop_map.py --ir $(PEAK_RUN)/ir --def $(FINAL_DEF) --net VDD --out doc/images/drop_vdd.png
	$(PYTHON_GDS) scripts/drop_map.py --ir $(PEAK_RUN)/ir --def $(FINAL_DEF) --net VSS --out doc/images/drop_vss.png

# a run without voltage files, and a current file in place of a voltage file, must draw nothing
DROP_BAD := $(CHECKS_OUT)/drop_map_bad
drop-map-bad:
	@rm -rf $(DROP_BAD) && mkdir -p $(DROP_BAD)/ir
	$(PYTHON_GDS) scripts/drop_map.py --ir tests/cases/em --def tests/cases/em/stripe_over_limit.def --net VDD \
		--out $(DROP_BAD)/missing.png > $(DROP_BAD)/missing.txt; test $$? -eq 1
	grep -q "^drop_map: FAIL .*VDD.voltage.csv" $(DROP_BAD)/missing.txt
	cp tests/cases/em/VDD.current.csv $(DROP_BAD)/ir/VDD.voltage.csv
	$(PYTHON_GDS) scripts/drop_map.py --ir $(DROP_BAD)/ir --def tests/cases/em/stripe_over_limit.def --net VDD \
		--out $(DROP_BAD)/unparsed.png > $(DROP_BAD)/unparsed.txt; test $$? -eq 1
	grep -q "^drop_map: FAIL .*line 1" $(DROP_BAD)/unparsed.txt
	test ! -e $(DROP_BAD)/missing.png -a ! -e $(DROP_BAD)/unparsed.png
	@echo "drop-map-bad: both bad runs drew nothing, as expected"

# crosstalk glitch estimate on the pad controls and the set and reset nets
# The named nets are the ones that the routed repair's crosstalk warning names on the release layout.
CROSSTALK_ODB ?= $(B)/9_finish.odb
CROSSTALK_OUT := $(CHECKS_OUT)/crosstalk
CROSSTALK_PADS ?= u_pad_test_mode u_pad_rst_n u_pad_scan_en
CROSSTALK_NAMED ?= _00749_ _00748_
CROSSTALK_LIBS := $(foreach lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib,--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(lib))
CROSSTALK_CHECK = $(PYTHON) scripts/check_crosstalk.py $(CROSSTALK_LIBS)
check-crosstalk:
	@mkdir -p $(CROSSTALK_OUT) && rm -f $(CROSSTALK_OUT)/status
	test -f $(CROSSTALK_ODB)
	CROSSTALK_ODB=$(abspath $(CROSSTALK_ODB)) CROSSTALK_OUT=$(abspath $(CROSSTALK_OUT)) \
		$(PNR_CMD) scripts/crosstalk.tcl > $(CROSSTALK_OUT)/extract.log 2>&1 || { tail -30 $(CROSSTALK_OUT)/extract.log; exit 1; }
	{ $(CROSSTALK_CHECK) --spef $(CROSSTALK_OUT)/srx_chip_coupled.spef --nets $(CROSSTALK_OUT)/nets.tsv \
		$(addprefix --pad ,$(CROSSTALK_PADS)) $(addprefix --named ,$(CROSSTALK_NAMED)) \
		$(addprefix --show ,$(CROSSTALK_NAMED)); echo $$? > $(CROSSTALK_OUT)/status; } | tee $(CROSSTALK_OUT)/report.txt
	test "$$(cat $(CROSSTALK_OUT)/status)" = 0

# A reset line with 40 fF to one aggressor must fail, and so must a line that the reader does not know,
# a victim net that is not there and a missing file.
CROSSTALK_CASE := tests/cases/crosstalk/coupled_reset
CROSSTALK_BAD := $(CHECKS_OUT)/crosstalk_bad
crosstalk-bad:
	@rm -rf $(CROSSTALK_BAD) && mkdir -p $(CROSSTALK_BAD)
	$(CROSSTALK_CHECK) --spef $(CROSSTALK_CASE).spef --nets $(CROSSTALK_CASE).tsv > $(CROSSTALK_BAD)/coupled.txt; \
		test $$? -eq 1
	grep -q "^FAIL crosstalk: 1 of 1 victim nets over the noise margin" $(CROSSTALK_BAD)/coupled.txt
	grep -q "^reset_line .* aggressor (40.000)" $(CROSSTALK_BAD)/coupled.txt
	sed '/^\*RES/i 5 *1:2 0.001 extra' $(CROSSTALK_CASE).spef > $(CROSSTALK_BAD)/unparsed.spef
	$(CROSSTALK_CHECK) --spef $(CROSSTALK_BAD)/unparsed.spef --nets $(CROSSTALK_CASE).tsv > $(CROSSTALK_BAD)/unparsed.txt; \
		test $$? -eq 1
	grep -q "^FAIL crosstalk: .*unparsed.spef:33: line not understood" $(CROSSTALK_BAD)/unparsed.txt
	$(CROSSTALK_CHECK) --spef $(CROSSTALK_CASE).spef --nets $(CROSSTALK_CASE).tsv --named lost_line \
		> $(CROSSTALK_BAD)/named.txt; test $$? -eq 1
	grep -q "^FAIL crosstalk: named net lost_line not in the parasitics" $(CROSSTALK_BAD)/named.txt
	$(CROSSTALK_CHECK) --spef $(CROSSTALK_BAD)/none.spef --nets $(CROSSTALK_CASE).tsv > $(CROSSTALK_BAD)/missing.txt; \
		test $$? -eq 1
	grep -q "^FAIL crosstalk: .*none.spef not found" $(CROSSTALK_BAD)/missing.txt
	@echo "crosstalk-bad: every bad case failed as expected"

# each check must fail on its own bad case
checks-bad: signoff-paths-bad pinout-bad drop-map-bad crosstalk-bad
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_ir.py --ir tests/cases/ir > $(CHECKS_OUT)/ir_bad.txt; test $$? -eq 1
	grep -q "^FAIL VDD drop" $(CHECKS_OUT)/ir_bad.txt
	$(PYTHON) scripts/check_dynamic.py --power tests/cases/dynamic --def tests/cases/dynamic/few_decaps.def \
		--capacitance scripts/decap_capacitance.csv --package-max peak=0 > $(CHECKS_OUT)/dynamic_bad.txt; test $$? -eq 1
	grep -q "^FAIL dynamic: peak over the package share" $(CHECKS_OUT)/dynamic_bad.txt
	$(PYTHON) scripts/check_dynamic.py --power tests/cases/dynamic --def tests/cases/dynamic/no_decaps.def \
		--capacitance scripts/decap_capacitance.csv --package-max peak=0 > $(CHECKS_OUT)/dynamic_none.txt; test $$? -eq 1
	grep -q "^FAIL dynamic: .*no_decaps.def has no decap cells" $(CHECKS_OUT)/dynamic_none.txt
	$(PYTHON) scripts/check_em.py --ir tests/cases/em --def tests/cases/em/stripe_over_limit.def \
		> $(CHECKS_OUT)/em_bad.txt; test $$? -eq 1
	grep -q "over .*TopVia1" $(CHECKS_OUT)/em_bad.txt
	grep -q "over .*Metal5" $(CHECKS_OUT)/em_bad.txt
	$(PYTHON) scripts/check_utilization.py --def tests/cases/utilization/sparse_core.def --settings flow/settings.tcl \
		> $(CHECKS_OUT)/utilization_bad.txt; test $$? -eq 1
	grep -q "^FAIL utilization" $(CHECKS_OUT)/utilization_bad.txt
	$(PYTHON) scripts/check_gating.py --netlist tests/cases/gating/ungated_demodulator.v --list $(GATING_LIST) \
		--unit u_core.u_demod_a > $(CHECKS_OUT)/gating_bad.txt; test $$? -eq 1
	grep -q "^FAIL u_core.u_demod_a: 8 flip-flops neither" $(CHECKS_OUT)/gating_bad.txt
	$(PYTHON) scripts/check_gating.py --netlist tests/cases/gating/ungated_decoder.v --list $(GATING_LIST) \
		--unit u_core.u_viterbi > $(CHECKS_OUT)/gating_decoder_bad.txt; test $$? -eq 1
	grep -q "^FAIL u_core.u_viterbi: 4 flip-flops neither" $(CHECKS_OUT)/gating_decoder_bad.txt
	grep -q "^ *4 u_core.u_viterbi.memory\[0\].u_sram.read_data," $(CHECKS_OUT)/gating_decoder_bad.txt
	@echo "checks-bad: every bad case failed as expected"

# worst paths and near-failing endpoints of the whole sign-off run, for its run record
SIGNOFF_RUN ?= build/signoff-full
signoff-paths:
	$(PYTHON) scripts/signoff_paths.py $(SIGNOFF_RUN) --out $(SIGNOFF_RUN)/paths.rst

# the excerpt must stop at a setup report cut off in its first path, and write nothing
PATHS_BAD := $(CHECKS_OUT)/signoff_paths_bad
signoff-paths-bad:
	@rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)/timing/func/slow_1p08V_125C
	cp tests/cases/signoff_paths/truncated_setup.rpt $(PATHS_BAD)/timing/func/slow_1p08V_125C/setup.rpt
	$(PYTHON) scripts/signoff_paths.py $(PATHS_BAD) --out $(PATHS_BAD)/paths.rst 2> $(CHECKS_OUT)/signoff_paths_bad.txt; \
		test $$? -eq 1
	grep -q "setup.rpt:1: no 'data required time' line" $(CHECKS_OUT)/signoff_paths_bad.txt
	test ! -e $(PATHS_BAD)/paths.rst
	@echo "signoff-paths-bad: the truncated report stopped the excerpt as expected"
