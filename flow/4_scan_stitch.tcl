# Scan stitch by location
source [file join [file dirname [info script]] common.tcl]

load_stage 3_place_global
set block [ord::get_db_block]
set db [ord::get_db]

proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} { error "no pad $pad" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${pad}_$pin]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# name the clock tree of a flop: the clock mux, pad or port that its clock comes from
# Buffers, inverters and clock gates pass through, so a gated branch belongs to its tree.
proc clock_tree_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return none }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf* - sg13g2_inv* { set net [[$inst findITerm A] getNet] }
            default { return [$inst getName] }
        }
    }
    return none
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

# collect the scan flops and their clock trees
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set trees {}
foreach flop $flops {
    dict lappend trees [clock_tree_of $flop] $flop
}
puts "scan: [llength $flops] flops on [dict size $trees] clock trees"

# order each tree's flops along rows of bands, snaking west to east and back
set band 60.0
set ordered {}
foreach tree [dict keys $trees] {
    set keyed {}
    foreach flop [dict get $trees $tree] {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    dict set ordered $tree [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# put each synchronizer's second stage right behind its first stage
# The first stage can go metastable, so its output drives no scan input but its own second stage's.
proc second_stage_of {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { error "synchronizer [$flop getName] has no output net" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "synchronizer [$flop getName] has no second stage"
}
proc is_sync_first {flop} { string match *sync_first* [$flop getName] }
set pairs 0
foreach tree [dict keys $ordered] {
    set flops_of_tree [dict get $ordered $tree]
    set seconds {}
    foreach flop $flops_of_tree {
        if {[is_sync_first $flop]} { dict set seconds [second_stage_of $flop] $flop }
    }
    set paired {}
    foreach flop $flops_of_tree {
        if {[dict exists $seconds $flop]} continue
        lappend paired $flop
        if {[is_sync_first $flop]} {
            set second [second_stage_of $flop]
            if {$second ni $flops_of_tree} { error "second stage of [$flop getName] is on another clock tree" }
            lappend paired $second
            incr pairs
        }
    }
    dict set ordered $tree $paired
}
puts "scan: $pairs synchronizers with their second stage behind the first"

# visit the trees from the scan inputs on the west side to the scan outputs on the east side
set tree_order {}
foreach pattern $scan_tree_order {
    foreach tree [dict keys $ordered] {
        if {[string match $pattern $tree] && $tree ni $tree_order} { lappend tree_order $tree }
    }
}
foreach tree [dict keys $ordered] {
    if {$tree ni $tree_order} { set tree_order [linsert $tree_order 1 $tree] }
}
puts "scan: clock trees in chain order: $tree_order"

# give every chain an equal share of each tree, so each starts next to its scan input pad
# A share never ends on a synchronizer's first stage, so the pair stays in one chain.
set chain_count $scan_chains
set chains [lrepeat $chain_count {}]
foreach tree $tree_order {
    set flops_of_tree [dict get $ordered $tree]
    set total [llength $flops_of_tree]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        while {$last < $total - 1 && [is_sync_first [lindex $flops_of_tree $last]]} { incr last }
        set members [lindex $chains $chain]
        foreach flop [lrange $flops_of_tree $first $last] { lappend members [list $flop $tree] }
        lset chains $chain $members
        set first [expr {$last + 1}]
    }
}

# check the pairs: every first stage is followed by its own second stage
foreach chain $chains {
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set flop [lindex $chain $position 0]
        if {![is_sync_first $flop]} continue
        if {[lindex $chain [expr {$position + 1}] 0] ne [second_stage_of $flop]} {
            error "scan: [$flop getName] is not followed by its second stage"
        }
    }
}

# find the scan-out muxes: trace each out_data pad back to a mux with one constant input
proc scan_out_pin {pad} {
    set net [[[[ord::get_db_block] findInst $pad] findITerm c2p] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            foreach pin {A0 A1} {
                set input [[$inst findITerm $pin] getNet]
                set source [driver_of $input]
                if {$input eq "NULL" || ($source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]])} {
                    return [$inst findITerm $pin]
                }
            }
        }
        if {![string match sg13g2_buf* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "no scan-out mux with a free input behind $pad"
}

# scan enable and the tie cell for lockup latches
set scan_enable [pad_net u_pad_scan_en p2c]
set latch_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster sg13g2_tiehi]

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

set report [open $build/scan_chains.csv w]
puts $report "chain,position,instance,clock_tree,x_um,y_um"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [pad_net [lindex $scan_input_pads $chain] p2c]
    set previous_tree ""
    set previous_clock NULL
    set position 0
    foreach entry [lindex $chains $chain] {
        lassign $entry flop tree
        # put a lockup latch where the chain passes to another clock tree
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            lassign [$flop getLocation] x y
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$position]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$position]
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            set tie_net [new_net scan_lockup_high_${chain}_$position]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            set previous [new_net scan_lockup_q_${chain}_$position]
            [$latch findITerm Q] connect $previous
            puts $report "$chain,$position,[$latch getName],lockup,[join [location $latch] ,]"
            incr lockups
        }
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] disconnect
        [$flop findITerm SCE] connect $scan_enable
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [new_net scan_q_[$flop getName]] }
        set previous [$q getNet]
        set previous_tree $tree
        set previous_clock [[$flop findITerm CLK] getNet]
        puts $report "$chain,$position,[$flop getName],$tree,[join [location $flop] ,]"
        incr position
    }
    set out_pin [scan_out_pin u_pad_out_data_$chain]
    $out_pin disconnect
    $out_pin connect $previous
    puts "scan: chain $chain of $position flops ends at [[$out_pin getInst] getName]/[[$out_pin getMTerm] getName]"
}
close $report
puts "scan: $lockups lockup latches"

# drop tie cells that fed the scan-out muxes and read nothing now
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_tiehi { set output L_HI }
        sg13g2_tielo { set output L_LO }
        default { continue }
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
    }
}

check_supplies
save_stage 4_scan_stitch 1
