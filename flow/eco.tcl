# Timing repair on the routed database
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 8_route_detail
read_constraints_modes
set_routing_layers -signal $signal_layers

# repair setup and hold on extracted wires, rerouting what changed
tool_routed_repair
tool_route_cleanup

save_stage eco
