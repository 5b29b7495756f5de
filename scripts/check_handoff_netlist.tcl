# Netlist read back against the layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist $::env(HANDOFF_NETLIST)
set layout $::env(HANDOFF_DEF)
set supplies [expr {[info exists ::env(HANDOFF_SUPPLIES)] ? $::env(HANDOFF_SUPPLIES) : {}}]
set failures 0

proc progress {text} { puts "check_handoff_netlist: $text" }
proc check {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc finish {} {
    progress [expr {$::failures ? "FAIL ($::failures failed)" : "PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}
proc some {names} {
    set shown [lrange $names 0 7]
    expr {[llength $names] ? ": [join $shown]" : ""}
}

foreach path [list $netlist $layout] {
    if {![file isfile $path]} {
        check 0 "$path found"
        finish
    }
}

# read the kit's cells, pads and SRAMs
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

# link the netlist
progress "reading $netlist"
if {[catch {read_verilog $netlist; link_design srx_chip} message]} {
    set unknown {}
    set input [open $netlist]
    while {[gets $input line] >= 0} {
        if {![regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(} $line -> cell instance]} continue
        if {$cell in {module input output inout wire assign} || [[ord::get_db] findMaster $cell] ne "NULL"} continue
        lappend unknown "$cell ($instance)"
    }
    close $input
    check 0 "netlist links with the kit's cells ($message; cells unknown to the kit: [llength $unknown][some $unknown])"
    finish
}
check 1 "netlist links with the kit's cells"
set block [ord::get_db_block]

# take the layout's instances and ports from its DEF
set layout_cells [dict create]
set layout_ports {}
set section ""
set input [open $layout]
while {[gets $input line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS) \d+ ;} $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set layout_cells [string map {\\ {}} $name] $master
    } elseif {$section eq "PINS" && [regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
        lappend layout_ports [string map {\\ {}} $name]
    }
}
close $input
if {![dict size $layout_cells] || ![llength $layout_ports]} {
    check 0 "$layout holds components and pins"
    finish
}

# compare instances and their cells with the layout
set netlist_cells [dict create]
foreach inst [$block getInsts] {
    dict set netlist_cells [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
}
set missing {}
set changed {}
dict for {name master} $layout_cells {
    if {![dict exists $netlist_cells $name]} {
        lappend missing $name
    } elseif {[dict get $netlist_cells $name] ne $master} {
        lappend changed "$name [dict get $netlist_cells $name] for $master"
    }
}
set extra [lmap name [dict keys $netlist_cells] { if {[dict exists $layout_cells $name]} continue; set name }]
check [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $netlist_cells] instances, [dict size $layout_cells] in the layout ([llength $missing] missing[some $missing], [llength $extra] extra[some $extra])"
check [expr {![llength $changed]}] "every instance of the layout's cell ([llength $changed] differ[some $changed])"

# compare ports, supplies apart
set ports [lsort [lmap bterm [$block getBTerms] { string map {\\ {}} [$bterm getName] }]]
set expected [lsort [lmap name $layout_ports { if {$name ni $supplies && [string toupper $name] in {VDD VSS IOVDD IOVSS}} continue; set name }]]
check [expr {$ports eq $expected}] \
    "[llength $ports] ports, [llength $expected] expected ([llength [lmap name $expected { if {$name in $ports} continue; set name }]] missing, [llength [lmap name $ports { if {$name in $expected} continue; set name }]] extra)"

# every supply pin on its own rail
# Pad cells take the I/O rails on their iovdd and iovss pins and the core rails on the others.
if {[llength $supplies]} {
    set pins 0
    set wrong {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set pin [[$iterm getMTerm] getName]
            set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {[string match -nocase io* $pin]} { set rail IO$rail }
            set net [$iterm getNet]
            set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            if {$found ne $rail} { lappend wrong "[$inst getName]/$pin on $found" }
        }
    }
    check [expr {$pins && ![llength $wrong]}] "$pins supply pins each on VDD, VSS, IOVDD or IOVSS by type ([llength $wrong] not[some $wrong])"
    set unported [lmap rail $supplies {
        set net [$block findNet $rail]
        if {$net ne "NULL" && [$block findBTerm $rail] ne "NULL" && [[$block findBTerm $rail] getNet] eq $net} continue
        set rail
    }]
    check [expr {![llength $unported]}] "every rail a port of the netlist ([llength $unported] not[some $unported])"
}

finish
