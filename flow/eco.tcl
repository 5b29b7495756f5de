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

# strengthen the control trees against coupling
# A long control net held by a weak buffer turns the charge coupled from its neighbours into a glitch,
# so every buffer and inverter of the test_mode, rst_n and scan_en trees drives at least x8. The trees
# are followed through the hold delay cells, which keep their size.
set control_pads {u_pad_test_mode u_pad_rst_n u_pad_scan_en}
set control_drive {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
                   sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}
set moved {}
set queue {}
foreach pad $control_pads { lappend queue [[[$block findInst $pad] findITerm p2c] getNet] }
set resized 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $name]} continue
        if {[dict exists $control_drive $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $control_drive $name]]
            lappend moved $inst
            incr resized
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend queue [$pin getNet] }
        }
    }
}
puts "control drive: $resized buffers and inverters resized"

# give each pin of a long tie net a tie cell of its own
# A tie cell holds its net only weakly, and a long tie net into reset pins picks up its neighbours'
# switching like any other control net.
set tie_net_limit 150
proc tie_output {inst} { expr {[string match sg13g2_tiehi [[$inst getMaster] getName]] ? "L_HI" : "L_LO"} }
set split 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [tie_output $inst]] getNet]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    if {[$wire getLength] <= $tie_net_limit * [$block getDbUnitsPerMicron]} continue
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { lappend loads $pin }
    }
    foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block [$inst getMaster] "tie_split_$split"]
        lassign [[$load getInst] getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "tie_split_net_$split"]
        $load disconnect
        $load connect $tie_net
        [$tie findITerm [tie_output $tie]] connect $tie_net
        lappend moved $tie
        incr split
    }
    odb::dbWire_destroy $wire
}
puts "tie split: $split tie cells added on tie nets over $tie_net_limit um"
foreach inst $moved { $inst setPlacementStatus PLACED }
global_connect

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
