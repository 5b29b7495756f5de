# Embrune-SRX build

include tools/tools.mk

BUILD ?= build/srx_chip
ACS_UNITS ?= 8
PYTHON ?= python3
PYTHON_GDS ?= $(or $(PYTHON_EXE),python3)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := rtl/srx_pkg.sv $(sort $(filter-out rtl/srx_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/board.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl
STAMP = $(PYTHON) scripts/stamp.py
B := $(BUILD)
PINOUT_BUILT := $(B)/pinout/pinout.rst $(B)/pinout/pinout.csv

export FLOW_BUILD := $(abspath $(B))
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(abspath $(SDC_FUNC))
export FLOW_NETLIST := $(abspath $(B)/synth/srx_chip.v)

.PHONY: all ci ci-signoff synth floorplan place cts eco route gds signoff-timing signoff image-routed ci-flow early check-floorplan check-floorplan-final check-floorplan-bad equiv timing \
	image image-gds pinout pinout-bad drc-extra clean FORCE
all: place

# continuous integration of the flow; the targets are independent, so make -j runs them side by side
ci: ci-signoff units ci-flow check-floorplan check-floorplan-bad atpg-model-bad equiv early

# sign-off's checks of the sources: the lock, the design description, the bench, coverage and mutants
ci-signoff:
	signoff run signoff/srx_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

include tests/units/units.mk
include tb/bench.mk
include tests/gate/gate.mk
include tests/atpg/atpg.mk
include scripts/checks.mk
include flow/handoff.mk

# synthesis
SYNTH_ENV = SYNTH_OUT=$(B)/synth SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	ACS_UNITS=$(ACS_UNITS)
LIBERTY_FLAGS = $(foreach lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib,--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(lib))
synth: $(B)/synth/srx_chip.v
$(B)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk ACS_UNITS=$(ACS_UNITS)
$(B)/synth/srx_chip.v: $(B)/synth.sum
	@mkdir -p $(B)/synth
	@echo "synth: ACS_UNITS=$(ACS_UNITS)"
	$(SYNTH_ENV) $(SYNTH_CMD) > $(B)/synth/synth.log 2>&1 || { tail -30 $(B)/synth/synth.log; exit 1; }
	$(SYNTH_ENV) SYNTH_UNITS=1 $(SYNTH_CMD) > $(B)/synth/units.log 2>&1 || { tail -30 $(B)/synth/units.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $(B)/synth/srx_chip.v $(LIBERTY_FLAGS) | tee $(B)/synth/counts.txt
	$(PYTHON) scripts/cell_counts.py $(B)/synth/units.v $(LIBERTY_FLAGS) --csv $(B)/synth/units.csv \
		| tee $(B)/synth/counts_by_unit.txt

# layout stages, each redone when the content of its inputs changes
define stage
$(B)/$(1).sum: FORCE | $(2)
	@$(STAMP) $$@ flow/$(1).tcl $(FLOW_COMMON) $(2) $(3)
$(B)/$(1).odb: $(B)/$(1).sum
	@mkdir -p $(B)/logs
	@echo "flow: $(1)"
	$(PNR_CMD) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }
endef
$(eval $(call stage,1_scan_swap,$(B)/synth/srx_chip.v))
$(eval $(call stage,2_floorplan,$(B)/1_scan_swap.odb,flow/pads.csv))
$(eval $(call stage,3_place_global,$(B)/2_floorplan.odb,$(SDC_ALL)))
$(eval $(call stage,4_scan_stitch,$(B)/3_place_global.odb))
$(eval $(call stage,5_place_detail,$(B)/4_scan_stitch.odb,$(SDC_ALL)))
LATE_STAGE := $(SDC_ALL) flow/corners.tcl $(PNR_HOOKS_FILE)
$(eval $(call stage,6_cts,$(B)/5_place_detail.odb,$(LATE_STAGE)))
$(eval $(call stage,7_route_global,$(B)/6_cts.odb,$(LATE_STAGE)))
$(eval $(call stage,8_route_detail,$(B)/7_route_global.odb,$(LATE_STAGE)))
$(eval $(call stage,eco,$(B)/8_route_detail.odb,$(LATE_STAGE)))
$(eval $(call stage,9_finish,$(B)/eco.odb,$(LATE_STAGE)))

floorplan: $(B)/2_floorplan.odb
place: $(B)/5_place_detail.odb timing
cts: $(B)/6_cts.odb
eco: $(B)/eco.odb
route: $(B)/9_finish.odb

# layout stream with seal ring and fill
gds: $(B)/final/srx_chip.gds
$(B)/final/srx_chip.gds: $(B)/9_finish.odb scripts/make_gds.py
	$(PYTHON_GDS) scripts/make_gds.py --def $(B)/final/srx_chip.def --out $@ \
		> $(B)/logs/10_gds.log 2>&1 || { tail -30 $(B)/logs/10_gds.log; exit 1; }

# sign-off of the timing groups, then of everything (about an hour)
signoff-timing: $(B)/9_finish.odb
	signoff run signoff/srx_chip.toml --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out build/signoff-timing
# The project's own checks and the long bench runs go on even when sign-off fails, and the target then fails.
# The decode run comes before the checks, since the dynamic supply check reads it. Every check runs
# even when one fails, and a failing check does not keep the gate-level runs from starting.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the recorded figures, and the
# release run uses SIGNOFF_FLAGS=--release, which takes no --record. The hand-off views, the decode run's
# power and the drop maps come from the same build.
SIGNOFF_FLAGS ?=
signoff: $(B)/final/srx_chip.gds $(PINOUT_BUILT)
	@status=0; \
	signoff run signoff/srx_chip.toml --out build/signoff-full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-paths || status=1; \
	$(MAKE) --no-print-directory bench-long || status=1; \
	$(MAKE) --no-print-directory power-decode drop-maps || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	$(MAKE) --no-print-directory gate || status=1; \
	$(MAKE) --no-print-directory atpg atpg-check atpg-bad atpg-model-bad || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check-bad HANDOFF_SIGNOFF=build/signoff-full || status=1; \
	exit $$status

# the kit's extra DRC rules on the final GDS, which a release run of this size leaves out
# A scratch copy of the configuration turns them on; it runs over an hour.
DRC_EXTRA := build/drc-extra
drc-extra: $(B)/final/srx_chip.gds
	@mkdir -p $(DRC_EXTRA)
	{ echo "# generated by make drc-extra from signoff/srx_chip.toml; do not edit"; \
	  echo 'name = "srx_chip"'; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/srx_chip.toml; } > $(DRC_EXTRA)/srx_chip.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/srx_chip.toml
	signoff validate $(DRC_EXTRA)/srx_chip.toml
	signoff run $(DRC_EXTRA)/srx_chip.toml --only drc --out build/signoff-drc-extra

# CI: through global placement and the scan stitch, failing on constraint, macro and supply faults
# rst_n is bounded by set_max_delay and out_clk is a forwarded clock, so neither has a port delay.
ci-flow: $(B)/4_scan_stitch.odb
	REPORT_STAGE=4_scan_stitch $(PNR_CMD) flow/report_timing.tcl > $(B)/logs/report_4.log 2>&1
	cat $(B)/reports/timing_4_scan_stitch.txt
	$(PYTHON) scripts/check_constraints.py $(B)/reports/check_setup_4_scan_stitch.txt \
		$(B)/logs/3_place_global.log $(B)/logs/report_4.log --allow rst_n --allow out_clk
	$(PYTHON) scripts/check_floorplan.py --def $(B)/4_scan_stitch.def --chains $(B)/scan_chains.csv \
		--settings flow/settings.tcl --pads flow/pads.csv --global-placement

# timing at placement
timing: $(B)/reports/timing_5_place_detail.txt
$(B)/reports/timing_5_place_detail.txt: $(B)/5_place_detail.odb flow/report_timing.tcl
	REPORT_STAGE=5_place_detail $(PNR_CMD) flow/report_timing.tcl > $(B)/logs/report_5.log 2>&1
	$(PYTHON) scripts/paths_by_unit.py $(B)/reports/endpoints_5_place_detail.txt | tee $(B)/reports/units_5_place_detail.txt
	cat $@

# sign-off's early checks on the placed layout
early: $(B)/5_place_detail.odb
	signoff run signoff/srx_chip.toml --early $(B)/5_place_detail.def --out $(B)/signoff_early

# floorplan and scan targets
check-floorplan: $(B)/5_place_detail.odb
	$(PYTHON) scripts/check_floorplan.py --def $(B)/5_place_detail.def --chains $(B)/scan_chains.csv \
		--settings flow/settings.tcl --pads flow/pads.csv
# the same rules on the final layout, where the utilization must still lie within its tolerance
check-floorplan-final: $(B)/9_finish.odb
	$(PYTHON) scripts/check_floorplan.py --def $(B)/final/srx_chip.def --chains $(B)/scan_chains.csv \
		--settings flow/settings.tcl --pads flow/pads.csv
# a pad ring with adc_b[0] and adc_b[1] swapped must fail on both pad orders, and its chains, where a
# synchronizer's first stage is followed by another flop, on the pairing
check-floorplan-bad:
	@mkdir -p $(B)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/swapped_pads.def \
		--chains tests/cases/floorplan/scan_chains.csv --settings flow/settings.tcl --pads flow/pads.csv \
		> $(B)/check_floorplan_bad.txt; test $$? -eq 1
	grep -q "^FAIL west pads in the list's order" $(B)/check_floorplan_bad.txt
	grep -q "^FAIL tuner pins counterclockwise" $(B)/check_floorplan_bad.txt
	grep -q "^FAIL every synchronizer's first stage followed by its own second stage" $(B)/check_floorplan_bad.txt
	@echo "check-floorplan-bad: the swapped pads failed as expected"

# equivalence of the stitched netlist with the RTL
equiv: $(B)/4_scan_stitch.odb
	$(EQUIV_SCRIPT) $(B) "$(RTL_FILES)" $(ACS_UNITS)

# picture of the placed chip
image: doc/images/placed.png
doc/images/placed.png: $(B)/5_place_detail.odb flow/save_image.tcl
	for width in 640 560 480 400; do \
		IMAGE_WIDTH=$$width IMAGE_DEF=$(abspath $(B))/5_place_detail.def IMAGE_PNG=$(abspath $@) \
			$(IMAGE_CMD) flow/save_image.tcl > $(B)/logs/image.log 2>&1 || exit 1; \
		[ $$(stat -c %s $@) -lt 300000 ] && break; \
	done

# picture of the routed chip
image-routed: doc/images/routed.png
doc/images/routed.png: $(B)/9_finish.odb flow/save_image.tcl
	for width in 640 560 480 400; do \
		IMAGE_WIDTH=$$width IMAGE_DEF=$(abspath $(B))/final/srx_chip.def IMAGE_PNG=$(abspath $@) \
			$(IMAGE_CMD) flow/save_image.tcl > $(B)/logs/image_routed.log 2>&1 || exit 1; \
		[ $$(stat -c %s $@) -lt 300000 ] && break; \
	done

# picture of the GDS as streamed, with seal ring and fill
image-gds: doc/images/gds.png
doc/images/gds.png: $(B)/final/srx_chip.gds scripts/gds_image.py
	$(PYTHON_GDS) scripts/gds_image.py --gds $(B)/final/srx_chip.gds --out $@ --width 320

# published pinout from the pad list and the final layout, which must agree pad by pad
# Sign-off holds the committed pages to the ones built from the layout ([[rebuilt]]).
pinout: $(PINOUT_BUILT)
	cp $(PINOUT_BUILT) doc/
$(PINOUT_BUILT) &: flow/pads.csv $(B)/9_finish.odb scripts/make_pinout.py
	@mkdir -p $(B)/pinout
	$(PYTHON) scripts/make_pinout.py --pads flow/pads.csv --def $(B)/final/srx_chip.def \
		--rst $(B)/pinout/pinout.rst --csv $(B)/pinout/pinout.csv
# a layout with two north pads swapped, one pad on the wrong side and one missing must fail, writing nothing
PINOUT_BAD := $(B)/pinout_bad
pinout-bad:
	@rm -rf $(PINOUT_BAD) && mkdir -p $(PINOUT_BAD)
	$(PYTHON) scripts/make_pinout.py --pads tests/cases/pinout/pads.csv --def tests/cases/pinout/misplaced.def \
		--rst $(PINOUT_BAD)/pinout.rst --csv $(PINOUT_BAD)/pinout.csv > $(PINOUT_BAD)/log.txt; test $$? -eq 1
	grep -q "^FAIL every pad of the list in the layout (8 of 9, missing u_pad_adc_clk)" $(PINOUT_BAD)/log.txt
	grep -q "^FAIL north pads in the list's order" $(PINOUT_BAD)/log.txt
	grep -q "^FAIL u_pad_out_data_3 on the east side" $(PINOUT_BAD)/log.txt
	test ! -e $(PINOUT_BAD)/pinout.rst -a ! -e $(PINOUT_BAD)/pinout.csv
	@echo "pinout-bad: the misplaced pads failed as expected"

clean:
	rm -rf $(B)

FORCE:
