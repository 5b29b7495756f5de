# Global route
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 6_cts
read_constraints_modes
load_bond_pads
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

apply_spacing_rules

# route Metal1 to Metal5, with room kept on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion_7_route_global.rpt $build/reports/congestion_7_incremental.rpt
set route_args [expr {$global_route_allow_congestion ? {-allow_congestion} : {}}]
global_route -congestion_report_file $build/reports/congestion_7_route_global.rpt -verbose {*}$route_args
check_overflow $build/reports/congestion_7_route_global.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# legalize and reroute what moved
global_route -start_incremental
detailed_placement
apply_spacing_rules
global_route -end_incremental -congestion_report_file $build/reports/congestion_7_incremental.rpt
check_overflow $build/reports/congestion_7_incremental.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 7_route_global
save_stage 7_route_global
