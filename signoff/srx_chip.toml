# Embrune-SRX chip level: the implementation's part
include = "signoff/srx_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/srx_chip/synth/srx_chip.v"
def = "build/srx_chip/final/srx_chip.def"
gds = "build/srx_chip/final/srx_chip.gds"

# the kit's views, with the pads and bond pads that the pad ring adds
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# kit corners, with the pad library of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power and drop at the peak workload, the first self-test of all ten SRAMs in the bist run
# The window starts just after the write that starts the self-test and ends before BIST_DONE. The
# decode run (test=workload over its rate window, make power-decode) drew 32.5 mW against 95.0 mW here.
[power]
# the memory self-test on all ten SRAMs draws 2.9 times the decode run; the supplies are fed at their pads
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# output pads drive the board's 10 pF, beyond the pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_sof/pad",
        "u_pad_out_lock/pad", "u_pad_ring_do/pad", "u_pad_ring_irq/pad"]
reason = "The board loads each output with 10 pF; the pads' tables reach 15 pF, above their 2.1 pF limit."

# ADC capture registers on a short branch of their tree
[[timing.offset]]
name = ["u_core.u_adc_frontend.capture_a*", "u_core.u_adc_frontend.capture_b*"]
reason = "They take the ADC pins on pin timing from two buffers at the tree's root, so scan shift needs less hold delay in the ADC inputs, which the functional setup has to carry."

# scan lockup latches, one where a chain passes to another clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold the scan data for half a cycle where a chain passes between clock trees."

# scan chains stitched at layout through the scan flops' own inputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "The scan swap and stitch come after synthesis; scan_en at 0 keeps the flops functional."

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.wr_gray", "u_core.u_fifo_*.rd_gray"]
reason = "Sample FIFO pointers in Gray code, one bit changing a move, each bit through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.wr_overflow"]
reason = "Sticky overflow flag of each FIFO write side, synchronized into the core clock for FE_STATUS."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.request_toggle", "u_core.u_ring_if.acknowledge_toggle"]
reason = "Ring request and acknowledge toggles. Each changes once a transaction and then waits for the other."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.irq_pending", "u_core.u_ring_if.core_alive"]
reason = "Interrupt level for ring_irq and the core side's ready flag, registered levels synchronized into ring_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_reset_adc_fe.u_sync.sync_rest"]
to = ["u_core.u_clock_reset.u_fe_state_sync.sync_first"]
reason = "Front-end reset state, synchronized into the core clock for STATUS.FE_IN_RESET."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The rst_n pad asserts asynchronously and is released by a two-stage reset synchronizer on each clock."

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring_if.u_node_0.config_value[1]", "u_core.u_clock_reset.u_reset_adc_fe.u_sync.sync_rest",
        "u_core.u_clock_reset.u_reset_core_dp.u_sync.sync_rest"]
modes = ["func"]
reason = "CTRL.FE_RESET into the front end, and each FIFO side's reset into the other side, assert at once and are released by a reset synchronizer on the destination clock."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.request_write", "u_core.u_ring_if.request_address", "u_core.u_ring_if.request_data"]
gated_by = ["u_core.u_ring_if.u_request_sync.sync_rest"]
reason = "Held ring request, stable from its toggle to the acknowledge. The core side loads it when the synchronized toggle changes."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.response_data"]
gated_by = ["u_core.u_ring_if.u_acknowledge_sync.sync_rest"]
reason = "Held read answer, stable until the next request. ring_do sends it only after the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_*.entries"]
gated_by = ["u_core.u_fifo_*.g_pointer_sync*.u_wr_to_rd.sync_rest"]
reason = "FIFO words, written at the edge that moves the write pointer. The read side takes a word only once the synchronized pointer shows it."

[[crossing]]
scheme = "static"
from = ["u_core.u_ring_if.u_node_0.config_value[32]", "u_core.u_ring_if.u_node_0.config_value[33]",
        "u_core.u_ring_if.u_node_0.config_value[34]"]
reason = "FE_CONFIG changes only while CTRL.FE_RESET holds the front end in reset. The register refuses writes at other times."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "Test mode passes rst_n around the reset synchronizers to every clear pin and to the reset-state synchronizers. rst_n stays high while the chains shift."

# The kit's extra DRC rules run on one core for over an hour at this die size; a release leaves them out too.
[decks]
extra_rules = false

# published pinout, generated from the pad list and the final layout
[[rebuilt]]
committed = "doc/pinout.csv"
built = "build/srx_chip/pinout/pinout.csv"

[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/srx_chip/pinout/pinout.rst"

# known design faults that the testbench must catch
[[fault]]
name = "fifo_one_sided_reset"
patch = "tests/cases/faults/fifo_one_sided_reset.patch"
fails = "bench:run/test=fifo_resets"

# The held tail shows only with MISS_LIMIT 1, which only a long run sets.
[[fault]]
name = "held_tail"
patch = "tests/cases/faults/held_tail.patch"
command = "make -f tb/bench.mk bench-fifo_resets_miss1 THREADS=4"
says = "bench: fifo_resets_miss1 FAIL"

# A stream placed while the pairs after the last loss go out must wait for them.
[[fault]]
name = "reads_pass_pairs"
patch = "tests/cases/faults/reads_pass_pairs.patch"
command = "make -f tb/bench.mk bench-replace_pairs THREADS=4"
says = "bench: replace_pairs FAIL"

[[fault]]
name = "pairs_cut_on_placement"
patch = "tests/cases/faults/pairs_cut_on_placement.patch"
command = "make -f tb/bench.mk bench-replace_pairs THREADS=4"
says = "bench: replace_pairs FAIL"

# A schedule blind to the converter's offset overflows the sample FIFO only after about 10,000 symbols.
[[fault]]
name = "fixed_sample_schedule"
patch = "tests/cases/faults/fixed_sample_schedule.patch"
command = "make -f tb/bench.mk bench-adc_fast_long THREADS=4"
says = "bench: adc_fast_long FAIL"
