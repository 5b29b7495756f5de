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
hold_adc_inputs 1
tool_routed_repair
tool_route_cleanup
hold_adc_inputs 0

# place delay cells in front of each pin short of hold, sized by the shortfall, and route them
proc pad_hold_pins {short prefix} {
    set block [ord::get_db_block]
    set existing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend existing $inst
        }
    }
    global_route -start_incremental
    set count 0
    foreach entry $short {
        lassign $entry pin shortfall
        set cells {}
        foreach {cell step} $::adc_hold_cells {
            while {$shortfall >= $step || ($step == [lindex $::adc_hold_cells end] && $shortfall > 0)} {
                lappend cells $cell
                set shortfall [expr {$shortfall - $step}]
            }
        }
        foreach cell $cells {
            while {[$block findInst ${prefix}_$count] ne "NULL"} { incr count }
            set name ${prefix}_$count
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        }
    }
    detailed_placement
    foreach inst $existing { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::build/reports/congestion_eco_${prefix}.rpt
    detailed_route -output_drc $::build/reports/drc_eco_${prefix}.rpt -verbose 1
    tool_route_cleanup
}

# pad the ADC inputs' scan-shift hold on the routed wires
# Sign-off times the ports without their bond pads, which gives the ADC inputs their fastest edges,
# so each round reads the extraction with no bond pad load. A chain of delay cells goes in front of
# every capture register that is short of adc_hold_target at the fast corner, sized by the shortfall.
set capture_pins [capture_pins]
for {set round 1} {$round <= $adc_hold_rounds} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_settled_spef $build/eco_adc.spef 0
    read_spef $build/eco_adc.spef
    set short {}
    foreach pin $capture_pins {
        set path [find_timing_paths -corner shift_fast -path_delay min -to $pin]
        set slack [expr {[$path slack] * 1e9}]
        puts [format "adc hold: round %d, %s %+.3f ns" $round [get_full_name $pin] $slack]
        if {$slack < $adc_hold_target} { lappend short [list $pin [expr {$adc_hold_target - $slack}]] }
    }
    puts "adc hold: round $round, [llength $short] of [llength $capture_pins] inputs short of $adc_hold_target ns"
    if {![llength $short]} break
    if {$round == $adc_hold_rounds} { error "adc hold: [llength $short] inputs still short after $round rounds" }
    pad_hold_pins $short adc_hold
}
set padded [llength [get_cells adc_hold_*]]
puts "adc hold: $padded delay cells in front of [llength $capture_pins] capture registers"

# pad what the routed repair left short of hold
# The repair undoes a whole round when a new buffer leaves a gap that no filler fits (DPL-0002 on
# commit f968a23), which left two SRAM data inputs at -0.006 ns. Every endpoint still under
# eco_hold_margin at either corner gets delay cells in front of its pin, as the ADC inputs do.
set capture_names [lmap pin $capture_pins { get_full_name $pin }]
for {set round 1} {$round <= $adc_hold_rounds} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_settled_spef $build/eco_extracted.spef
    read_spef $build/eco_extracted.spef
    set worst [dict create]
    foreach corner {func_fast shift_fast func_slow shift_slow} {
        set mode [lindex [split $corner _] 0]
        set_mode $mode
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $eco_hold_margin] {
            set pin [get_property $path endpoint]
            set slack [expr {[$path slack] * 1e9}]
            set name [get_full_name $pin]
            if {[lsearch -exact $capture_names $name] >= 0} continue
            if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
                dict set worst $name [list $pin $slack]
            }
        }
    }
    set_mode func
    set short {}
    dict for {name entry} $worst {
        lassign $entry pin slack
        puts [format "hold pad: round %d, %s %+.3f ns" $round $name $slack]
        lappend short [list $pin [expr {$eco_hold_margin - $slack}]]
    }
    puts "hold pad: round $round, [llength $short] endpoints short of $eco_hold_margin ns"
    if {![llength $short]} break
    if {$round == $adc_hold_rounds} { error "hold pad: [llength $short] endpoints still short after $round rounds" }
    pad_hold_pins $short hold_pad
}

extract_parasitics -ext_model_file $rcx_rules
write_settled_spef $build/eco_extracted.spef
read_spef $build/eco_extracted.spef
report_stage_timing eco
save_stage eco
