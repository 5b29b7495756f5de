# Timing at placement
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(REPORT_STAGE)
read_constraints
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set summary [open $reports/timing_$::env(REPORT_STAGE).txt w]
puts $summary "mode func, slow corner, ideal clocks, placement parasitics"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"

# port budgets, worst setup and hold slack of each group
foreach {group ports way} {
    adc_inputs {adc_a[*] adc_b[*]} from
    ring_inputs {ring_cs ring_di} from
    out_outputs {out_data[*] out_valid out_sof out_lock} to
    ring_outputs {ring_do ring_irq} to
} {
    foreach side {max min} {
        set paths [find_timing_paths -$way [get_ports $ports] -path_delay $side -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
        puts $summary "${group}_[expr {$side eq "max" ? "setup" : "hold"}]_ns $slack"
    }
}
close $summary

# every failing or near endpoint, for the table by unit
report_checks -path_delay max -group_path_count 100000 -slack_max 2.0 -format end \
    > $reports/endpoints_$::env(REPORT_STAGE).txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
    > $reports/paths_$::env(REPORT_STAGE).txt

# worst path into each unit of the core, for the RTL owners
set units {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_core\.u_[^.]+)\.} [$inst getName] -> unit]} { dict set units $unit 1 }
}
set by_unit $reports/paths_by_unit_$::env(REPORT_STAGE).txt
file delete $by_unit
foreach unit [lsort [dict keys $units]] {
    set pins [get_pins -quiet -of_objects [get_cells -quiet "$unit.*"] -filter "direction == input"]
    if {![llength $pins]} continue
    report_checks -path_delay max -to $pins -group_path_count 1 -format full >> $by_unit
}
report_checks -path_delay min -group_path_count 5 > $reports/hold_$::env(REPORT_STAGE).txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical_$::env(REPORT_STAGE).txt
check_setup -verbose > $reports/check_setup_$::env(REPORT_STAGE).txt
