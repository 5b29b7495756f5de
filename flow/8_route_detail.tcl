# Detailed route
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 7_route_global
read_constraints_modes
set_routing_layers -signal $signal_layers

detailed_route -output_drc $build/reports/drc_8_route_detail.rpt -verbose 1
tool_route_cleanup

save_stage 8_route_detail
