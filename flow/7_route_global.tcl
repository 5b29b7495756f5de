# Global route
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 6_cts
read_constraints_modes
load_bond_pads
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

apply_spacing_rules

# route Metal1 to Metal5, with room kept on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion_7_route_global.rpt $build/reports/congestion_7_incremental.rpt
set route_args [expr {$global_route_allow_congestion ? {-allow_congestion} : {}}]
global_route -congestion_report_file $build/reports/congestion_7_route_global.rpt -verbose {*}$route_args
check_overflow $build/reports/congestion_7_route_global.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup
hold_adc_inputs 1
repair_timing -hold -hold_margin $hold_margin
hold_adc_inputs 0

# strengthen the control trees against coupling
# A long control net held by a weak buffer turns the charge coupled from its neighbours into a glitch,
# so every buffer and inverter of the test_mode, rst_n and scan_en trees drives at least x8. The trees
# are followed through the hold delay cells, which keep their size.
set control_pads {u_pad_test_mode u_pad_rst_n u_pad_scan_en}
set control_drive {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
                   sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}
set queue {}
foreach pad $control_pads { lappend queue [[[$block findInst $pad] findITerm p2c] getNet] }
set resized 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $name]} continue
        if {[dict exists $control_drive $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $control_drive $name]]
            incr resized
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend queue [$pin getNet] }
        }
    }
}
puts "control drive: $resized buffers and inverters resized"

# legalize and reroute what moved
global_route -start_incremental

# give each tie pin a tie cell of its own, beside it
# A tie cell holds its net only weakly (its Liberty gives it no drive), and the placer leaves most tie
# cells tens of microns from their pins, so a tie net into a reset pin picked up its neighbours'
# switching like a long control net. Placed beside its pin before the decap cells take the free
# sites, each tie net is a few microns long.
proc tie_output {inst} { expr {[string match sg13g2_tiehi [[$inst getMaster] getName]] ? "L_HI" : "L_LO"} }
set split 0
set ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [tie_output $inst]] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ties
    foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block [$inst getMaster] "tie_split_$split"]
        lassign [[$load getInst] getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "tie_split_net_$split"]
        $load disconnect
        $load connect $tie_net
        [$tie findITerm [tie_output $tie]] connect $tie_net
        incr split
    }
}
puts "tie cells: $ties moved beside their first pin, $split added for the other pins"
global_connect

detailed_placement
apply_spacing_rules
global_route -end_incremental -congestion_report_file $build/reports/congestion_7_incremental.rpt

# route every net again where the incremental pass left an overflow
# It reroutes only the nets near its congestion and can leave a few tracks over on edges that a full
# route keeps free.
if {[file exists $build/reports/congestion_7_incremental.rpt]} {
    puts "global route: overflow after the incremental pass, routing every net again"
    file delete $build/reports/congestion_7_incremental.rpt
    global_route -congestion_report_file $build/reports/congestion_7_incremental.rpt {*}$route_args
}
check_overflow $build/reports/congestion_7_incremental.rpt

# mark the regions that draw current first: clock cells, the ACS array, the SRAM pin edges
# Bins of decap_bin um; a bin is marked when a clock cell or an ACS register lies in it or next to it,
# or when it lies in the band of decap_sram_reach um in front of an SRAM's pin edge.
set bin [dbu $decap_bin]
set priority [dict create]
set clock_cells 0
set acs_cells 0
foreach inst [insts_of_kind core] {
    set kind ""
    if {[string match $decap_acs_cells [string map {\\ ""} [$inst getName]]]} { set kind acs }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set kind clock
        }
    }
    if {$kind eq ""} continue
    if {$kind eq "clock"} { incr clock_cells } else { incr acs_cells }
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} { dict set priority [expr {$column + $dx}],[expr {$row + $dy}] 1 }
    }
}
set halo [dbu $macro_halo]
set reach [dbu $decap_sram_reach]
foreach macro [insts_of_kind macro] {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $halo}]
    } else {
        set y0 [expr {[$box yMin] - $halo - $reach}]
    }
    for {set x [expr {[$box xMin] - $halo}]} {$x <= [$box xMax] + $halo} {incr x $bin} {
        for {set y $y0} {$y <= $y0 + $reach} {incr y $bin} { dict set priority [expr {$x / $bin}],[expr {$y / $bin}] 1 }
    }
}
puts "decap: [dict size $priority] priority bins of $decap_bin um from $clock_cells clock cells,\
    $acs_cells ACS registers and [llength [insts_of_kind macro]] SRAM pin edges"

# keep the bins around the ADC capture registers free for the delay cells of their inputs
set free [dict create]
foreach inst [insts_of_kind core] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $capture_registers {
        if {![string match $pattern $name]} continue
        lassign [$inst getLocation] x y
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} { dict set free [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}] 1 }
        }
    }
}

# list the free sites of every row
set rows_of [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    dict lappend rows_of $y [list $x [expr {$x + [$row getSiteCount] * $site}] $site $row]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu $row_height]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# fill each gap with decap cells, keeping decap_room_sites free in long gaps outside the priority bins
# The ECO stage places its hold and repair buffers on the routed layout, where no decap can move,
# so every gap of 16 sites or more that touches no priority bin keeps room for one buffer in its middle.
set decap_masters [lmap cell $decap_cells { [ord::get_db] findMaster $cell }]
set placed [dict create]
set room_kept 0
set index 0
dict for {y segments} $rows_of {
    set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach segment $segments {
        lassign $segment row_x0 row_x1 site row
        set gaps {}
        set cursor $row_x0
        foreach span $used {
            lassign $span x0 x1
            if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
            if {$x0 > $cursor} { lappend gaps [list $cursor $x0] }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$cursor < $row_x1} { lappend gaps [list $cursor $row_x1] }
        foreach gap $gaps {
            lassign $gap x0 x1
            set sites [expr {($x1 - $x0) / $site}]
            set urgent 0
            set kept 0
            for {set x $x0} {$x < $x1} {incr x $bin} {
                if {[dict exists $priority [expr {$x / $bin}],[expr {$y / $bin}]]} { set urgent 1 }
                if {[dict exists $free [expr {$x / $bin}],[expr {$y / $bin}]]} { set kept 1 }
            }
            if {$kept} continue
            set parts [list [list $x0 $sites]]
            if {!$urgent && $sites >= $decap_room_sites + 4} {
                set left [expr {($sites - $decap_room_sites) / 2}]
                set parts [list [list $x0 $left] \
                    [list [expr {$x0 + ($left + $decap_room_sites) * $site}] [expr {$sites - $left - $decap_room_sites}]]]
                incr room_kept
            }
            foreach part $parts {
                lassign $part x count
                foreach master $decap_masters {
                    set width [expr {[$master getWidth] / $site}]
                    while {$count >= $width} {
                        set decap [odb::dbInst_create $block $master decap_$index]
                        $decap setOrient [$row getOrient]
                        $decap setLocation $x $y
                        $decap setPlacementStatus FIRM
                        dict incr placed [$master getName]
                        dict incr placed [expr {$urgent ? "priority" : "other"}]
                        incr x [$master getWidth]
                        incr count -$width
                        incr index
                    }
                }
            }
        }
    }
}
global_connect
puts "decap: $index cells ($placed), room for a buffer kept in $room_kept gaps"

check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 7_route_global
save_stage 7_route_global
