# ECO on the routed database
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 8_route_detail
read_constraints_modes
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# time on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_settled_spef $build/eco_extracted.spef
read_spef $build/eco_extracted.spef
report_check_types -max_slew -max_capacitance -violators > $build/reports/electrical_eco_before.txt

# buffer the nets over their slew and load limits
# Long nets that cross an SRAM strip extract up to a quarter above their global-route estimate, and
# sign-off's extraction reads about a tenth above this one, so the repair keeps a margin on both limits.
set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend existing $inst
    }
}
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin

# place the new buffers between the cells that stay where they are
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }
check_placement -verbose

# route the changed nets
apply_spacing_rules
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/drc_eco.rpt -verbose 1

# repair setup and hold on extracted wires, rerouting what changed
tool_routed_repair
tool_route_cleanup

extract_parasitics -ext_model_file $rcx_rules
write_settled_spef $build/eco_extracted.spef
read_spef $build/eco_extracted.spef
report_stage_timing eco
save_stage eco
