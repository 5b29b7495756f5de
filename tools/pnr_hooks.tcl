# Layout steps with the place-and-route tool's own commands

# bound the tree's skew, which the builder otherwise spends on timing
proc tool_tree_options {} {
    list -max_skew $::cts_max_skew
}

# repair setup and hold on extracted wires and reroute what changed; rounds that lose slack are undone
# The repair of limits is left out: on this layout it stops with an internal error (LPN-0009, index out
# of bounds in buffer sites), and the only pins at their limits are the pads', loaded by the board.
proc tool_routed_repair {} {
    repair_routed_timing -skip_design -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
        -extract_args [list -ext_model_file $::rcx_rules]
}

# open the rings of wire that the router leaves on a few nets, then check the wiring
proc tool_route_cleanup {} {
    finish_route
    check_wiring
}

# count the router's violations on the finished layout
proc tool_route_check {report} {
    detailed_route -check_only -output_drc $report
}
