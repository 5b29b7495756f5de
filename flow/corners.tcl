# Modes, corners and tool steps for the stages behind the clock tree

# steps of the layout tool's own, with plain stand-ins
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
if {[info commands tool_tree_options] eq ""} { proc tool_tree_options {} { return {} } }
if {[info commands tool_routed_repair] eq ""} {
    proc tool_routed_repair {} { puts "routed repair: no step for this tool" }
}
if {[info commands tool_route_cleanup] eq ""} { proc tool_route_cleanup {} {} }
if {[info commands tool_route_check] eq ""} { proc tool_route_check {report} {} }

proc load_stage_corners {name} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
    read_db $::build/$name.odb
}

# time functional mode and scan shift at both corners
proc read_constraints_modes {{propagated 1}} {
    foreach mode {func shift} {
        read_sdc -mode $mode [set ::sdc_$mode]
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        if {$propagated} { set_propagated_clock [all_clocks] }
    }
    set_mode func
    source $::rc_file
    set_dont_use $::dont_use
}

# load each input port with its bond pad until the layout is extracted
# Placement and global-route parasitics leave out the bond pad's TopMetal2, about 1.8 pF, so the ADC
# inputs read 0.7 ns early at the fast corner and hold repair padded them with that much delay.
proc load_bond_pads {} {
    foreach mode {func shift} {
        set_mode $mode
        set_load -pin_load $::bond_pad_load [all_inputs]
    }
    set_mode func
}

# worst slack of each scene, printed and kept for the run table
proc report_stage_timing {stage} {
    set reports $::build/reports
    file mkdir $reports
    set summary [open $reports/timing_$stage.txt w]
    puts $summary "propagated clocks, stage $stage"
    foreach mode {func shift} {
        foreach corner {slow fast} {
            foreach side {max min} {
                set paths [find_timing_paths -corner ${mode}_$corner -path_delay $side -group_path_count 1 \
                    -sort_by_slack]
                set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
                set label [expr {$side eq "max" ? "setup" : "hold"}]
                puts $summary "${label}_wns_${mode}_${corner}_ns $slack"
            }
        }
    }
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    close $summary
    puts [read [open $reports/timing_$stage.txt]]
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/paths_$stage.txt
    report_checks -path_delay min -group_path_count 10 > $reports/hold_$stage.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$stage.txt
}
