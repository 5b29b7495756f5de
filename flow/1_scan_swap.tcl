# Scan flop swap
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design srx_chip

# replace each flop by its scan twin under the same name
# The twin has two more pins, so swapMaster refuses it: the instance is made anew and rewired.
set swapped 0
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $name]} continue
    set twin [$db findMaster [dict get $scan_pairs $name]]
    if {$twin eq "NULL"} { error "no master [dict get $scan_pairs $name]" }
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    incr swapped
}
puts "scan swap: $swapped flops"

save_stage 1_scan_swap
