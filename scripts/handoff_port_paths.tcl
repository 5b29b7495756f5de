# Port paths of the timing models' interfaces at one corner
# Sign-off reports only the worst paths of each path group, so this reports the worst path of every
# port of the ADC bus, the output port and the ring for each data edge, in the same form, from the
# final netlist on sign-off's parasitics of the corner and with the same constraints.
source [file join [file dirname [file normalize [info script]]] .. flow corner_libs.tcl]

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_PATHS)
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner" }
file mkdir $folder

# load the corner's libraries, the netlist and sign-off's parasitics
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design srx_chip
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Report loads in fF as sign-off does. This comes after the constraints, since it also sets the unit
# that their set_load values are read in.
set_cmd_units -capacitance fF

# report each port and data edge, late paths as setup and early ones as hold
set inputs [get_ports {adc_a[*] adc_b[*] ring_cs ring_di}]
set outputs [get_ports {out_data[*] out_valid out_sof out_lock ring_do ring_irq}]
set reported 0
foreach {side file} {max setup.rpt min hold.rpt} {
    close [open $folder/$file w]
    foreach port [concat $inputs $outputs] {
        set through [expr {[lsearch -exact $inputs $port] >= 0 ? "from" : "to"}]
        foreach edge {rise fall} {
            report_checks -path_delay $side -${edge}_$through $port -format full_clock_expanded \
                -fields {fanout cap slew} -digits 4 >> $folder/$file
            incr reported
        }
    }
}
puts "handoff_port_paths: $corner, [llength $inputs] input and [llength $outputs] output ports, $reported reports"
