# Chip timing model at one corner
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] corner_libs.tcl]
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner" }

# load this corner's libraries alone
# With the slow and fast libraries in one session, the fast model took the slow minimum periods of
# the clocks, so each corner has a session of its own.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/9_finish.odb

# time the functional mode on this corner's parasitics
# The constraints are a copy whose board file has neither the driving cell nor the derates, so the
# integrator's own driver and variation margin are not counted twice.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# report the slack and the forwarded clock's delay
# The model has no arc from core_clk to out_clk, so the delay of that clock to its pad is given here.
set out_clk_early [get_property [get_ports out_clk] arrival_min_rise]
set out_clk_late [get_property [get_ports out_clk] arrival_max_rise]
puts [format "model %s: setup %.3f ns, hold %.3f ns, out_clk %.3f to %.3f ns after core_clk" \
    $corner [worst_slack -max] [worst_slack -min] $out_clk_early $out_clk_late]

# write the model
write_timing_model -library_name srx_chip_$corner $output/srx_chip_$corner.lib
