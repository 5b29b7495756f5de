# Clock trees and timing repair
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 5_place_detail
read_constraints_modes 0
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# build the trees of every clock, gated branches balanced
# The library allows a fanout of 8 on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_tree_options]
report_clock_skew

# give a scan link that leaves a clock net its own buffer
# The divider's output is both the divided clock's source and a link of a scan chain. Repairs leave
# clock nets alone, so the link's hold would stay short without a buffer that hold repair can size.
set block [ord::get_db_block]
foreach pin [get_pins -hierarchical */SCD] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name scan_link -net_name scan_link
}

# delay the divider's clock, which the tree takes from near its root
# The divider register leads the divided clock, so the tree reaches it 1.4 ns before the mean of the
# core registers, and in scan shift it borders a port path, where sign-off allows 1.5 ns.
foreach pin [get_pins -hierarchical */CLK] {
    if {[string first u_clock_reset.divider_count [get_full_name $pin]] < 0} continue
    set_dont_touch [insert_buffer -buffer_cell $divider_clock_cell -load_pins $pin \
        -buffer_name divider_clock -net_name divider_clock]
}

# time behind the built tree
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair limits, then setup and hold at both corners
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_clock_skew
report_stage_timing 6_cts

save_stage 6_cts 1
