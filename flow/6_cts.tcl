# Clock trees and timing repair
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 5_place_detail
read_constraints_modes 0
load_bond_pads
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# build the trees of every clock, gated branches balanced
# The library allows a fanout of 8 on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_tree_options]
report_clock_skew

# clock the ADC capture registers from the root of their tree through two buffers
# The registers sit next to the pads and take the pins' data on pin timing. Behind the whole tree,
# hold repair in scan shift put about 4 ns of delay cells into each ADC input, which left the
# functional setup 0.06 ns. Sign-off lists them as clocked apart (timing offset).
set block [ord::get_db_block]
set db [ord::get_db]
set capture {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $capture_registers {
        if {[string match $pattern $name]} { lappend capture $inst; break }
    }
}
set root_net NULL
foreach inst [$block getInsts] {
    if {[string match $capture_clock_root [$inst getName]]} { set root_net [[$inst findITerm X] getNet] }
}
if {$root_net eq "NULL" || ![llength $capture]} { error "no capture registers or clock root for them" }
set trunk_net [odb::dbNet_create $block adc_capture_trunk_clock]
$trunk_net setSigType CLOCK
set trunk [odb::dbInst_create $block [$db findMaster $capture_trunk_cell] adc_capture_trunk]
[$trunk findITerm A] connect $root_net
[$trunk findITerm X] connect $trunk_net
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] root_x root_y }
}
$trunk setLocation $root_x $root_y
$trunk setPlacementStatus PLACED

# one leaf buffer for each run of registers along one side of the pad ring, at their middle
# A run that turned a corner or crossed the east side, where no ADC pad sits, joined registers on
# the north and south edges in one 2 mm net, whose clock slew broke the limit.
set core [$block getCoreArea]
set sides {}
foreach inst $capture {
    lassign [$inst getLocation] x y
    set distances [list \
        west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}] \
        south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend sides $side [list $inst [expr {$side in {west east} ? $y : $x}]]
}
set emptied {}
set leaf_count 0
dict for {side members} $sides {
    set ordered [lmap entry [lsort -integer -index 1 $members] { lindex $entry 0 }]
    set leaves [expr {([llength $ordered] + $capture_leaf_size - 1) / $capture_leaf_size}]
    for {set leaf_index 0} {$leaf_index < $leaves} {incr leaf_index} {
        set first [expr {$leaf_index * [llength $ordered] / $leaves}]
        set last [expr {($leaf_index + 1) * [llength $ordered] / $leaves - 1}]
        set group [lrange $ordered $first $last]
        # Nets and cells share one name space in the written netlist, so the two names differ.
        set leaf_net [odb::dbNet_create $block adc_capture_clock_$leaf_count]
        $leaf_net setSigType CLOCK
        set leaf [odb::dbInst_create $block [$db findMaster $capture_leaf_cell] adc_capture_leaf_$leaf_count]
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm X] connect $leaf_net
        set sum_x 0
        set sum_y 0
        foreach register $group {
            set clock_pin [$register findITerm CLK]
            lappend emptied [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $leaf_net
            lassign [$register getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        puts "capture clock: leaf $leaf_count on the $side side, [llength $group] registers"
        incr leaf_count
    }
}

# take the capture mux's test clock straight from the core_clk pad
# In scan shift the ADC pins change at the clock edge, so capture registers clocked at the end of
# the core tree needed about 4 ns of hold delay in every ADC input, which the functional setup
# carries too. One buffer at the pad reaches the mux some four tree levels earlier.
set capture_mux NULL
foreach inst [$block getInsts] {
    if {[string match $capture_clock_root [$inst getName]]} { set capture_mux $inst }
}
set test_pin [$capture_mux findITerm $capture_test_clock_pin]
set pad_net [[[$block findInst $test_clock_pad] findITerm p2c] getNet]
if {$pad_net eq "NULL"} { error "no net on the test clock pad" }
lappend emptied [$test_pin getNet]
$test_pin disconnect
set test_net [odb::dbNet_create $block adc_capture_test_clock]
$test_net setSigType CLOCK
set test_buffer [odb::dbInst_create $block [$db findMaster $capture_test_clock_cell] adc_capture_test_buffer]
[$test_buffer findITerm A] connect $pad_net
[$test_buffer findITerm X] connect $test_net
$test_pin connect $test_net
set pad_box [[$block findInst $test_clock_pad] getBBox]
set core_box [$block getCoreArea]
set margin [dbu 10]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core_box xMin] + $margin), [$core_box xMax] - $margin)}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core_box yMin] + $margin), [$core_box yMax] - $margin)}]
$test_buffer setLocation $x $y
$test_buffer setPlacementStatus PLACED
puts "capture clock: test clock from $test_clock_pad through one buffer at ([um $x], [um $y]) um"

# remove the tree's buffers that the registers left without a load
set removed 0
foreach net [lsort -unique $emptied] {
    while {$net ne "NULL"} {
        set sinks 0
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] } else { incr sinks }
        }
        if {$sinks || $source eq "NULL" || [$source getMaster] eq "NULL" || ![string match sg13g2_buf* [[$source getMaster] getName]]} break
        set upstream [[$source findITerm A] getNet]
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts "capture clock: [llength $capture] registers on $leaf_count leaf buffers, $removed tree buffers removed"

# give a scan link that leaves a clock net its own buffer
# The divider's output is both the divided clock's source and a link of a scan chain. Repairs leave
# clock nets alone, so the link's hold would stay short without a buffer that hold repair can size.
foreach pin [get_pins -hierarchical */SCD] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name scan_link -net_name scan_link
}

# give each scan input its own branch to the chain's first flop
# adc_a[3:0] also carry ADC data to the capture registers. Shift hold wants more delay on the way
# to the first flop than on the way to the capture register, and on a branch of its own the hold
# repair keeps that delay out of the functional path.
foreach pad $scan_input_pads {
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {![string match */SCD [get_full_name $pin]]} continue
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name ${pad}_scan_in -net_name ${pad}_scan_in
    }
}

# delay the divider's clock, which the tree takes from near its root
# The divider register leads the divided clock, so the tree reaches it 1.4 ns before the mean of the
# core registers, and in scan shift it borders a port path, where sign-off allows 1.5 ns.
foreach pin [get_pins -hierarchical */CLK] {
    if {[string first u_clock_reset.divider_count [get_full_name $pin]] < 0} continue
    set_dont_touch [insert_buffer -buffer_cell $divider_clock_cell -load_pins $pin \
        -buffer_name divider_clock -net_name divider_clock]
}

# buffer long clock wires
# A leaf cluster of the tree builder joined a register of deskew A's first SRAM wrapper, at the SRAM's
# pin edge, with writer registers 380 um away, and sign-off read its clock slew at the typical corner
# as 184.9 ps against 150 ps (layout of commit f9e8db9).
# The ADC capture branches are left as built, because their delay is set against the pins' hold.
set capture_clock_nets [get_nets {adc_capture_trunk_clock adc_capture_clock_* adc_capture_test_clock}]
set_dont_touch $capture_clock_nets
estimate_parasitics -placement
set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }
repair_clock_nets -max_wire_length $cts_max_wire_length
unset_dont_touch $capture_clock_nets

# size the new wire buffers of clock nets to at least the leaf drive
# A wire buffer of the smallest size drove the last 300 um of a leaf net to two read registers of deskew
# A's third SRAM wrapper, and sign-off read their clock slew at the typical corner as 158.7 ps against
# 150 ps (layout of the pairing check's first run).
set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_wire_small_cells $master] < 0} continue
    $inst swapMaster [$db findMaster $clock_wire_cell]
    incr resized
}
puts "clock wires: $resized wire buffers sized to $clock_wire_cell"

# time behind the built tree
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# delay the ADC branch behind the capture mux until scan shift sees it near the core registers
# In scan shift the mux takes core_clk from the pad through one buffer, and the ADC registers below it
# came 1.95 ns ahead of the mean of the core registers at the slow corner, against the 1.5 ns that
# sign-off allows (layout of commit 03235ea). The capture registers keep their own trunk from the mux,
# since their delay is set against the pins' hold.
# mean clock arrival of all registers less the earliest of the branch, in shift at the slow corner
proc adc_branch_gap {mux} {
    set_mode shift
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_register_clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    set earliest 1e9
    set queue [list [[$mux findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
                continue
            }
            set name [string map {\\ ""} [$inst getName]]
            set listed 0
            foreach pattern $::capture_registers { if {[string match $pattern $name]} { set listed 1 } }
            if {$listed} continue
            set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < $earliest} {
                set earliest $arrival
                set ::adc_branch_earliest $name
            }
        }
    }
    set_mode func
    expr {$sum / $count - $earliest}
}

set adc_mux NULL
foreach inst [$block getInsts] {
    if {[string match $capture_clock_root [$inst getName]]} { set adc_mux $inst }
}
set gap [adc_branch_gap $adc_mux]
set delays 0
set delay_cells {}
while {$gap > $adc_branch_gap_limit && $delays < 4} {
    set loads {}
    foreach iterm [[[$adc_mux findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "adc_capture_trunk"} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lappend delay_cells [insert_buffer -buffer_cell $adc_branch_delay_cell -load_pins $loads \
        -buffer_name adc_branch_delay -net_name adc_branch_delay]
    incr delays
    puts "capture clock: ADC branch [format %.3f $gap] ns ahead of the mean ($adc_branch_earliest), delay $delays added"
    set gap [adc_branch_gap $adc_mux]
}
if {[llength $delay_cells]} { set_dont_touch $delay_cells }
puts "capture clock: ADC branch [format %.3f $gap] ns ahead of the mean in shift ($adc_branch_earliest)"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair limits, then setup and hold at both corners
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup
hold_adc_inputs 1
repair_timing -hold -hold_margin $hold_margin
hold_adc_inputs 0

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_clock_skew
report_stage_timing 6_cts

save_stage 6_cts 1
