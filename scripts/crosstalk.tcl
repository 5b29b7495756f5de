# Coupling extraction for the crosstalk estimate
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(CROSSTALK_ODB)
set out $::env(CROSSTALK_OUT)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set threshold [expr {[info exists ::env(CROSSTALK_THRESHOLD_FF)] ? $::env(CROSSTALK_THRESHOLD_FF) : 0.001}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc progress {text} { puts "crosstalk: $text" }

foreach path [list $layout $rules] {
    if {![file isfile $path]} { error "crosstalk: $path not found" }
}
file mkdir $out

# read the kit's views and the routed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
progress "reading $layout"
read_db $layout
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# take the cut resistances that sign-off's extraction uses
# The technology LEF gives Via1 to TopVia2 a tenth of these, which would make the victim wires stiffer
# than sign-off sees them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract with every coupling above the threshold kept as a coupling
progress "extracting with $rules, couplings kept down to $threshold fF"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -coupling_threshold $threshold -exact
write_spef $out/srx_chip_coupled.spef

# list every signal net with its rule, wire length and pins
set nets [open $out/nets.tsv w]
puts $nets "# written by scripts/crosstalk.tcl from $layout"
puts $nets "net\ttype\trule\tlength_um\tpins"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($micron)}]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]|[[$iterm getMTerm] getName]|[[$inst getMaster] getName]|[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PORT|[$bterm getName]|-|[$bterm getIoType]"
    }
    puts $nets "[$net getName]\t[$net getSigType]\t$rule_name\t[format %.2f $length]\t[join $pins { }]"
    incr count
}
close $nets
progress "wrote $out/srx_chip_coupled.spef and $count nets to $out/nets.tsv"
