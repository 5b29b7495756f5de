# Repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

# buffer the scan enable and other wide nets to the library's fan-out limit
estimate_parasitics -placement
set_max_fanout 8 [current_design]
repair_design

# repair setup on placement wires; hold waits for the clock tree
repair_timing -setup

# split a band's logic cells into groups of equal count, and return each group's median point
proc spare_sites {points groups} {
    if {$groups <= 1} {
        set count [llength $points]
        set x [lindex [lsort -integer -index 0 $points] [expr {$count / 2}] 0]
        set y [lindex [lsort -integer -index 1 $points] [expr {$count / 2}] 1]
        return [list [list $x $y]]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$groups / 2}]
    set cut [expr {[llength $sorted] * $first / $groups}]
    concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [spare_sites [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# place spare cell clusters among the logic of each band, one per spare_logic_cells cells
# Every spare input has a tie cell of its own beside it, so a later fix that takes a spare frees
# only that tie, and no tie net runs far. The spare flip-flops have their clock tied too, so they
# stay out of the clock tree and off the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set strips [sram_strips]
set bands [list \
    north [lindex $strips 2 1] [lindex $strips 3 0] \
    middle [lindex $strips 1 1] [lindex $strips 2 0] \
    south [lindex $strips 0 1] [lindex $strips 1 0]]
set tie_master [$db findMaster $spare_tie_cell]
set spare_count 0
set cluster_index 0
foreach {band y0 y1} $bands {
    set points {}
    foreach inst [insts_of_kind core] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$y >= $y0 && $y < $y1} { lappend points [list $x $y] }
    }
    set groups [expr {max(1, round(double([llength $points]) / $spare_logic_cells))}]
    foreach site [spare_sites $points $groups] {
        lassign $site site_x site_y
        set row_x [lrepeat $spare_cluster_rows $site_x]
        set member 0
        foreach {cell copies} $spare_cluster {
            set master [$db findMaster $cell]
            for {set copy 0} {$copy < $copies} {incr copy} {
                set row [expr {$member % $spare_cluster_rows}]
                set x [lindex $row_x $row]
                set y [expr {min(max($site_y + $row * [dbu $row_height], $y0), $y1 - [dbu $row_height])}]
                set name spare_${cluster_index}_$member
                set spare [odb::dbInst_create $block $master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                set tie_net [odb::dbNet_create $block ${name}_tie_net]
                [$tie findITerm L_LO] connect $tie_net
                foreach iterm [$spare getITerms] {
                    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                    $iterm connect $tie_net
                }
                $spare setLocation $x $y
                $tie setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
                $spare setPlacementStatus PLACED
                $tie setPlacementStatus PLACED
                lset row_x $row [expr {$x + [$master getWidth] + [$tie_master getWidth]}]
                incr member
                incr spare_count
            }
        }
        incr cluster_index
    }
    puts "spare cells: $groups clusters in the $band band among [llength $points] cells"
}
puts "spare cells: $spare_count cells in $cluster_index clusters, each with its own tie cell"
global_connect

detailed_placement

# fix the spare cells where they landed
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_place_detail 1
