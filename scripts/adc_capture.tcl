# ADC capture timing by input
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 9_finish
read_constraints_modes
set block [ord::get_db_block]
set out [open $::env(ADC_REPORT) w]
puts $out "input,delay_cells,shift_hold_fast_ns,func_setup_slow_ns,port_load_pf"

# time the extraction at the settled bond pad load and with none, as sign-off reads the ports
extract_parasitics -ext_model_file $rcx_rules
foreach load [list $bond_pad_load 0] {
    write_settled_spef $build/adc_capture.spef $load
    read_spef $build/adc_capture.spef
    foreach pin [capture_pins] {
        set name [string map {\\ ""} [get_full_name $pin]]
        regexp {capture_([ab])\[(\d+)\]} $name -> stream bit
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set cells 0
        while {$net ne "NULL"} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    incr cells
                    set next [[$inst findITerm A] getNet]
                }
            }
            set net $next
        }
        set hold [[find_timing_paths -corner shift_fast -path_delay min -to $pin] slack]
        set setup [[find_timing_paths -corner func_slow -path_delay max -to $pin] slack]
        puts $out [format "adc_%s\[%s\],%d,%.3f,%.3f,%s" $stream $bit $cells [expr {$hold * 1e9}] [expr {$setup * 1e9}] $load]
    }
}
close $out
file delete $build/adc_capture.spef
puts "adc_capture: wrote $::env(ADC_REPORT)"
