# Antennas, fill and final database
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners eco
read_constraints_modes
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# repair what the router left of antenna violations
set antenna_report $build/reports/antenna_9_finish.txt
if {[check_antennas -report_file $antenna_report]} {
    repair_antennas $antenna_cell -ratio_margin 10
    detailed_route -output_drc $build/reports/drc_9_finish.rpt
    check_antennas -report_file $antenna_report
}

# fill what the decap cells and the repairs left with plain filler cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
tool_route_check $build/reports/drc_9_final.rpt

# put each signal port on its pad cell's terminal
# The pad ring placed the ports on the bond pads' TopMetal2, above the signal layers. The pad cell's
# terminal on Metal5 is the same node, and the bond pad stays joined to the net.
set port_layer [[ord::get_db_tech] findLayer $port_pin_layer]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad" || ![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr moved
    }
}
puts "ports: $moved moved to their pad cells' terminals"

# write the final views before extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_db $final/srx_chip.odb
write_def $final/srx_chip.def
write_verilog $final/srx_chip.v
save_stage 9_finish

# time on extracted parasitics
extract_parasitics -ext_model_file $rcx_rules
write_settled_spef $final/srx_chip.spef
read_spef $final/srx_chip.spef
report_stage_timing 9_finish
