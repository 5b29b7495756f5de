# Floorplan, pad ring, macros and power grid
source [file join [file dirname [info script]] common.tcl]

load_stage 1_scan_swap
set block [ord::get_db_block]

# measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# size the core from utilization and from the SRAM row with its columns
set sram_width 0.0
foreach master_name $sram_masters {
    set sram_width [expr {max($sram_width, [um [[[ord::get_db] findMaster $master_name] getWidth]])}]
}
set row_width [expr {$west_column_min + $macro_halo + 2 * $sram_width + $sram_gap + $macro_halo + $east_column_min}]
set area_side [expr {sqrt(($cell_area_growth * $cell_area + $macro_area) / $utilization)}]
if {$core_side eq ""} {
    set core_side [expr {max($area_side, $row_width)}]
}
set ring_depth [expr {$sealring_offset + $bondpad_size + $io_length + $pad_to_core}]
set die_side [expr {ceil($core_side + 2 * $ring_depth)}]
puts [format "floorplan: cells %.0f um2 (%.0f um2 grown), macros %.0f um2, side at %.0f%% %.1f um, SRAM row %.1f um, die %.0f um" \
    $cell_area [expr {$cell_area_growth * $cell_area}] $macro_area [expr {100 * $utilization}] $area_side $row_width $die_side]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $ring_depth $ring_depth [expr {$die_side - $ring_depth}] [expr {$die_side - $ring_depth}]]

# set routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bondpad_size + $sealring_offset}]

set pad_list [open $flow_dir/pads.csv]
gets $pad_list
set sides {}
while {[gets $pad_list line] >= 0} {
    lassign [split $line ,] side instance port cell
    dict lappend sides $side $instance
}
close $pad_list

# spread each side's pads evenly, in the list's order
set pad_width 80.0
set side_start [expr {$sealring_offset + $bondpad_size + $io_length}]
set side_length [expr {$die_side - 2 * $side_start}]
dict for {side instances} $sides {
    set count [llength $instances]
    set pitch [expr {$side_length / $count}]
    set index 0
    foreach instance $instances {
        set offset [expr {round($side_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
        # west and east lists run north to south and south to north
        if {$side eq "west"} { set offset [expr {round($die_side - $offset - $pad_width)}] }
        if {[$block findInst $instance] eq "NULL"} { error "pad $instance of the pad list is not in the netlist" }
        place_pad -row IO_[string toupper $side] -location $offset $instance
        incr index
    }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
# bond pads go in front of the I/O cells only; those of fillers overlapped their neighbours' on every metal
set bonded {}
foreach inst [insts_of_kind pad] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend bonded [$inst getName] }
}
place_bondpad -bond bondpad_70x70 $bonded -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# place the SRAMs in their strips, pins facing their logic band
set sram_height {}
foreach inst [insts_of_kind macro] {
    dict set sram_height [$inst getName] [um [[$inst getMaster] getHeight]]
}
set tall [um [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]]
set short [um [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight]]
set spare_width [expr {$core_x1 - $core_x0 - $row_width}]
set sram_x0 [expr {$core_x0 + $west_column_min + $west_share_of_spare * $spare_width + $macro_halo}]
set band_height [expr {$core_y1 - $core_y0 - 4 * $tall - 2 * $short - 6 * $macro_halo - 2 * $sram_stack_gap}]
set band_a [expr {[dict get $band_shares a] * $band_height}]
set band_b [expr {[dict get $band_shares b] * $band_height}]
set strip_y [dict create \
    south   $core_y0 \
    strip_b [expr {$core_y0 + $tall + 2 * $macro_halo + $band_b}] \
    strip_a [expr {$core_y1 - $tall - 2 * $macro_halo - $band_a - $tall - $sram_stack_gap - $short}] \
    north   [expr {$core_y1 - $tall}]]
puts [format "floorplan: core %.2f x %.2f um, bands A %.1f C %.1f B %.1f um, SRAM row from x %.1f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $band_a \
    [expr {$band_height - $band_a - $band_b}] $band_b $sram_x0]

foreach {role pattern strip orientation column} $sram_roles {
    set found {}
    foreach inst [insts_of_kind macro] {
        # names keep the netlist's escapes before brackets
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "SRAM $role: pattern $pattern matches [llength $found] macros" }
    set inst [lindex $found 0]
    set height [um [[$inst getMaster] getHeight]]
    set x [expr {$sram_x0 + $column * ($sram_width + $sram_gap)}]
    set y [dict get $strip_y $strip]
    # stack the back-to-back strips: the strip's lower macro sits at its base
    if {$strip eq "strip_a" && $orientation eq "MX"} { set y [expr {$y + $short + $sram_stack_gap}] }
    if {$strip eq "strip_b" && $orientation eq "MX"} { set y [expr {$y + $tall + $sram_stack_gap}] }
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-12s %-48s %s at %.2f %.2f" $role [$inst getName] $orientation $x $y]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep cells out of the halos in global placement too, which does not look at rows
foreach inst [insts_of_kind macro] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# keep cells out of the channels between SRAM columns, which carry the wires across the strips
# Logic placed there took the channels' tracks, and global routing overflowed at every strip.
foreach left [insts_of_kind macro] {
    foreach right [insts_of_kind macro] {
        set a [$left getBBox]
        set b [$right getBBox]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {[$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > [dbu $sram_channel_max] || $y1 <= $y0} continue
        odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1
        puts [format "floorplan: channel %.1f to %.1f um at y %.1f to %.1f um" \
            [um [$a xMax]] [um [$b xMin]] [um $y0] [um $y1]]
    }
}

# supplies of cells, pads and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: TopMetal1 up, TopMetal2 across, Metal1 rails
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids: one Metal5 stripe over the periphery supply, one over the array supply, one ground
# Offsets count from the macro's lower edge, so each height and orientation needs its own grid.
foreach {grid master orientation height} [list \
        sram_r0 RM_IHPSG13_1P_.* R0 0 \
        sram_tall_mx RM_IHPSG13_1P_512x64.* MX $tall \
        sram_short_mx RM_IHPSG13_1P_256x64.* MX $short] {
    define_pdn_grid -macro -name $grid -cells $master -orient $orientation -grid_over_boundary \
        -voltage_domains CORE
    foreach {net offset} $sram_stripes {
        if {$orientation eq "MX"} { set offset [expr {$height - $offset - $sram_stripe_width}] }
        add_pdn_stripe -grid $grid -layer Metal5 -width $sram_stripe_width -pitch 400 -offset $offset \
            -nets $net -number_of_straps 1
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_floorplan 1
