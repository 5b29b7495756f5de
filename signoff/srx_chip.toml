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

# output pads drive the board's 10 pF, beyond the pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_sof/pad",
        "u_pad_out_lock/pad", "u_pad_ring_do/pad", "u_pad_ring_irq/pad"]
reason = "The board loads each output with 10 pF; the pads' tables reach 30 pF, above their 2.1 pF limit."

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
