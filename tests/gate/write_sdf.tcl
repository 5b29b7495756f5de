# Delays of the routed layout for one corner
source flow/common.tcl

set corner [expr {[info exists ::env(GATE_SDF_CORNER)] ? $::env(GATE_SDF_CORNER) : "fast"}]
if {$corner ni {fast slow}} { error "corner $corner: fast or slow" }

# read the layout with this corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final/srx_chip.odb

# time the shift mode on the extracted wires
# scan_en stays free in these constraints, so both its values are timed and every capture arc gets a delay.
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
source $rc_file
read_spef $build/final/srx_chip.spef

# print the hold and setup that the file will carry
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -min
report_worst_slack -max

# write the delays
# The timer leaves the arcs from the resets and from constant pins such as test_mode at 0. None of them
# changes in the capture test, so the file keeps those zeros.
write_sdf -divider . -digits 4 $::env(GATE_SDF)
puts "sdf: $::env(GATE_SDF) written"
