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
# Placement and global-route parasitics leave out the bond pad, so each input port carries its load
# (bond_pad_load, derived in the floorplan chapter) as a pin load.
proc load_bond_pads {} {
    foreach mode {func shift} {
        set_mode $mode
        set_load -pin_load $::bond_pad_load [all_inputs]
    }
    set_mode func
}

# write the extracted parasitics with each port net's bond pad at its settled load
# The extraction prices the pad cell's terminal and each of the bond pad's six plates as if each
# stood alone over the substrate, 1.64 pF a port. The terminal is in the pad cell's Liberty pin
# capacitance, so its node and the port's node get none, and the bond pad node gets bond_pad_load.
proc write_settled_spef {path {load ""}} {
    if {$load eq ""} { set load $::bond_pad_load }
    write_spef $path.raw
    set in [open $path.raw]
    set out [open $path w]
    set block {}
    set settled 0
    while {[gets $in line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            set block [list $line]
            continue
        }
        if {![llength $block]} {
            puts $out $line
            continue
        }
        lappend block $line
        if {$line ne "*END"} continue
        if {[lsearch -glob $block "*\*D bondpad_*"] >= 0} {
            set block [settle_bond_pad_net $block $load]
            incr settled
        }
        puts $out [join $block \n]
        set block {}
    }
    close $in
    close $out
    file delete $path.raw
    puts "parasitics: $settled port nets at the settled bond pad load of $load pF"
    if {!$settled} { error "parasitics: no port net with a bond pad in $path" }
}

proc settle_bond_pad_net {block load} {
    set pad_node ""
    foreach line $block {
        if {[regexp {^\*I (\S+) \S+ \*D bondpad_} $line -> node]} { set pad_node $node }
    }
    set result {}
    set section ""
    foreach line $block {
        if {[string match "*D_NET *" $line]} {
            lappend result [lreplace $line 2 2 $load]
            continue
        }
        if {[string index $line 0] eq "*"} { set section $line }
        if {$section eq "*CAP" && [llength $line] == 3} {
            lassign $line index node value
            set line "$index $node [expr {$node eq $pad_node ? $load : 0}]"
        } elseif {$section eq "*CAP" && [llength $line] == 4} {
            error "parasitics: coupling on a port net: $line"
        }
        lappend result $line
    }
    return $result
}

# data pins of the ADC capture registers
proc capture_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */D] {
        set name [string map {\\ ""} [get_full_name $pin]]
        foreach pattern $::capture_registers {
            if {[string match $pattern/D $name]} { lappend pins $pin; break }
        }
    }
    if {[llength $pins] != 20} { error "adc inputs: [llength $pins] capture registers found, 20 expected" }
    return $pins
}

# keep hold repair off the ADC inputs, whose delay is sized on the routed wires
# Only the capture registers' data pins leave the repair, so the scan-in branches that share the
# ADC pads' nets are still repaired. The exception lives in this session alone and is never written.
proc hold_adc_inputs {keep} {
    set pins [capture_pins]
    foreach mode {func shift} {
        set_mode $mode
        if {$keep} {
            set_false_path -hold -to $pins
        } else {
            unset_path_exceptions -hold -to $pins
        }
    }
    set_mode func
    puts "adc inputs: [llength $pins] capture registers [expr {$keep ? "kept from" : "open to"}] hold repair"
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

# double spacing for the clock trees above the leaf nets and for the test and reset controls
# Leaf nets stay at the default rule, since they are many and short. The controls from the
# test_mode and rst_n pads keep the rule up to the first cell that is not a buffer, which is the
# reset synchronizers and the test multiplexers. scan_en keeps it on the nets of its buffer tree
# that drive other buffers.
proc apply_spacing_rules {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $::spacing_rule]
    if {$rule eq "NULL"} {
        create_ndr -name $::spacing_rule -spacing *2
        set rule [$block findNonDefaultRule $::spacing_rule]
    }
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [is_leaf_net $net]} continue
        $net setNonDefaultRule $rule
        incr clocks
    }
    set controls 0
    foreach {pad reach} $::spacing_rule_pads {
        set queue [list [[[$block findInst $pad] findITerm p2c] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match -nocase {sg13g2_[bid][unl][fvy]*} [[$inst getMaster] getName]]} continue
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { lappend buffers [$pin getNet] }
                }
            }
            if {$reach eq "all" || [llength $buffers]} {
                $net setNonDefaultRule $rule
                incr controls
            }
            lappend queue {*}$buffers
        }
    }
    puts "spacing: rule $::spacing_rule on $clocks clock nets above the leaves and $controls control nets"
}

# a leaf net drives a register's or a macro's clock pin
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[[$iterm getMTerm] getName] in {CLK GATE_N} && ![string match sg13g2_slgcp* [$master getName]]} { return 1 }
    }
    return 0
}

# stop unless global routing left every gcell edge within its adjusted capacity
# The router finishes without -allow_congestion as long as each edge keeps free tracks, so its
# congestion report is read instead. It writes that report only when some edge is over, so the
# stage deletes any old one before routing, and a missing report means no overflow.
proc check_overflow {report} {
    if {![file exists $report]} {
        puts "global route: no gcell edge over capacity (no congestion report written)"
        return
    }
    set text [read [open $report]]
    set edges [regexp -all {violation type:} $text]
    set tracks 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] { incr tracks $count }
    if {!$edges} { error "global route: congestion report $report lists no edge" }
    puts "global route: $edges gcell edges over capacity by $tracks tracks"
    if {!$::global_route_allow_congestion} { error "global route: overflow of $tracks tracks" }
}
