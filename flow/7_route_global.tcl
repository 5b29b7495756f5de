# Global route
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 6_cts
read_constraints_modes
load_bond_pads
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# protect the SRAMs' pins with diodes
# The SRAM abstracts carry no antenna areas, so the router's check cannot see long wires into their
# inputs or from their outputs. A diode goes beside each macro input and each gate that a macro drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach macro [insts_of_kind macro] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { add_diode $net $x $y }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna: $diodes diodes at the SRAMs"
global_connect
detailed_placement
check_placement

# route Metal1 to Metal5, with room kept on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [expr {$global_route_allow_congestion ? {-allow_congestion} : {}}]
global_route -congestion_report_file $build/reports/congestion_7_route_global.rpt -verbose {*}$route_args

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
global_route -end_incremental -congestion_report_file $build/reports/congestion_7_incremental.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 7_route_global
save_stage 7_route_global
