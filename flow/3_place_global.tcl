# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_place_global
