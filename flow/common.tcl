# Common setup for the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::rc_file
    set_dont_use $::dont_use
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
}

proc save_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} { write_def $::build/$name.def }
}

# instances of a master class
proc insts_of_kind {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        switch $kind {
            macro { if {[$master isBlock]} { lappend found $inst } }
            pad   { if {[$master isPad]} { lappend found $inst } }
            core  { if {[$master isCore]} { lappend found $inst } }
        }
    }
    return $found
}

# y spans of the SRAM rows with their halos, south to north
proc sram_strips {} {
    set halo [dbu $::macro_halo]
    set spans {}
    foreach macro [insts_of_kind macro] {
        set box [$macro getBBox]
        lappend spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
    set strips {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {[llength $strips] && $y0 <= [lindex $strips end 1]} {
            lset strips end 1 [expr {max([lindex $strips end 1], $y1)}]
        } else {
            lappend strips [list $y0 $y1]
        }
    }
    if {[llength $strips] != 4} { error "[llength $strips] SRAM strips found, four expected" }
    return $strips
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# fail on any supply pin left without a net
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins unconnected" }
    puts "supplies: every supply pin connected"
}
