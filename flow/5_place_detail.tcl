# Repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

# buffer the scan enable and other wide nets to the library's fan-out limit
estimate_parasitics -placement
set_max_fanout 8 [current_design]
repair_design

# repair setup on placement wires; hold waits for the clock tree
repair_timing -setup

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_place_detail 1
