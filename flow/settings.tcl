# Flow settings

# Libraries
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LEF views as sign-off reads them
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set slow_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Scan swap
set scan_pairs {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Floorplan outline
# The clock trees, repairs and antenna diodes add about 16% to the cell area of the scan swap, so
# the core is sized for the area of the final layout.
set utilization 0.52
set utilization_tolerance 0.02
set cell_area_growth 1.16
set west_column_min 270.0
set east_column_min 150.0
set west_share_of_spare 0.6
set macro_halo 20.0
set sram_gap 40.0
# Stacked SRAMs stand apart so that their wells keep the kit's N-well spacing.
set sram_stack_gap 4.0
set sram_channel_max 1000.0
set band_shares {a 0.15 c 0.70 b 0.15}
# Outline frozen at RTL freeze: the side that 52% gave for the frozen RTL's cell area.
set core_side 2087.1
set site_width 0.48
set row_height 3.78

# Pad ring
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set pad_to_core 35.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros, by role: instance pattern, strip and orientation
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_roles {
    deskew_a_0   *u_deskew.g_stream?0?.g_bank?0?.*  north    R0  0
    deskew_a_1   *u_deskew.g_stream?0?.g_bank?1?.*  north    R0  1
    deskew_a_2   *u_deskew.g_stream?0?.g_bank?2?.*  strip_a  MX  0
    deskew_a_3   *u_deskew.g_stream?0?.g_bank?3?.*  strip_a  MX  1
    traceback_0  *u_viterbi.memory?0?.*             strip_a  R0  0
    traceback_1  *u_viterbi.memory?1?.*             strip_b  MX  0
    deskew_b_2   *u_deskew.g_stream?1?.g_bank?2?.*  strip_b  R0  0
    deskew_b_3   *u_deskew.g_stream?1?.g_bank?3?.*  strip_b  R0  1
    deskew_b_0   *u_deskew.g_stream?1?.g_bank?0?.*  south    MX  0
    deskew_b_1   *u_deskew.g_stream?1?.g_bank?1?.*  south    MX  1
}

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_stripe_width 4.0
set sram_stripes {VDD 17.4 VSS 40.1 VDD 80.0}

# Global placement
set place_density 0.60

# Placement fences by unit, first match wins
# Each fence spans the core's width between two strips, so the columns beside the strips are left
# to the wires that cross them. The fences hold global placement only and are removed after it, so
# that the tree and repair buffers, which join no fence, can go anywhere. Cells without a name of
# their own take the fence of the nearest named register in the netlist.
set fence_members {
    *u_deskew.g_stream?0?.*                 north
    *u_adc_frontend.capture_a*              north
    *u_deskew.g_stream?1?.*                 south
    *u_adc_frontend.capture_b*              south
    *u_adc_frontend.*                       middle
    *u_fifo_?.*                             middle
    *u_demod_?.*                            middle
    *u_frame_sync_?.*                       middle
    *u_deskew.u_writer_?.*                  middle
    *u_deskew.u_reader.*                    middle
    *u_combiner.*                           middle
    *u_viterbi.*                            middle
    *u_mbist.*                              middle
    *u_node_*                               middle
    *u_out_port.*                           middle
    *u_ring_if.*                            middle
}
set fence_type INCLUSIVE
set fence_margin 10.0
set fence_fanout_max 24
set signal_layers Metal1-Metal5

# Scan
set scan_chains 4
set scan_tree_order {*adc_clock_mux* u_pad_core_clk *ring_clock_mux* *out_div_clock_mux*}
set scan_lockup_cell sg13g2_dllrq_1
set scan_input_pads {u_pad_adc_a_0 u_pad_adc_a_1 u_pad_adc_a_2 u_pad_adc_a_3}

# Spare cells, one cluster for about every spare_logic_cells cells of a band
set spare_logic_cells 1000
set spare_cluster_rows 4
set spare_cluster {
    sg13g2_inv_2     3
    sg13g2_buf_2     3
    sg13g2_nand2_2   3
    sg13g2_nor2_2    3
    sg13g2_and2_2    2
    sg13g2_or2_2     2
    sg13g2_xor2_1    1
    sg13g2_a21oi_2   1
    sg13g2_mux2_2    2
    sg13g2_sdfrbp_1  2
}
set spare_tie_cell sg13g2_tielo

# Modes and corners from the clock tree on
set sdc_func [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
set sdc_shift [file normalize [file join [file dirname [info script]] .. constraints shift.sdc]]
set fast_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.5
set cts_max_wire_length 300
set clock_wire_cell sg13g2_buf_4
set clock_wire_small_cells {sg13g2_buf_1 sg13g2_buf_2}
set divider_clock_cell sg13g2_dlygate4sd3_1
set capture_registers {*u_adc_frontend.capture_a?* *u_adc_frontend.capture_b?*}
set capture_clock_root *u_adc_clock_mux.u_mux
set capture_trunk_cell sg13g2_buf_16
set capture_leaf_cell sg13g2_buf_4
set capture_leaf_size 7
set capture_test_clock_pin A1
set capture_test_clock_cell sg13g2_buf_16
set adc_branch_gap_limit 0.8
set adc_branch_delay_cell sg13g2_dlygate4sd3_1
set test_clock_pad u_pad_core_clk
set hold_margin 0.1
set bond_pad_load 0.35

# Global route
# The vertical layers keep no reserve: the channels between the SRAMs hold no cells, and the nets
# that cross the strips, clock and control nets at double spacing among them, need every track
# there. Elsewhere Metal2 and Metal4 are under a tenth used. Where those nets leave a channel they turn
# onto Metal3 and Metal5, so Metal3 keeps a fifth in reserve and Metal5 a tenth: with 0.3 on Metal3 the
# two mouths of the channel between the columns were a track over after the repairs at global route.
set layer_adjustments {Metal1 0.5 Metal2 0.0 Metal3 0.2 Metal4 0.0 Metal5 0.1}
set antenna_cell sg13g2_antennanp

# Decap cells, placed after the repairs at global route and fixed
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_bin 10.0
set decap_sram_reach 20.0
set decap_acs_cells *u_viterbi.u_acs_array.*
set decap_room_sites 12
set global_route_allow_congestion 0
set spacing_rule double_spacing
set spacing_rule_pads {u_pad_test_mode all u_pad_rst_n all u_pad_scan_en trunk}

# Routed repair and extraction
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_cap_margin 20
set eco_slew_margin 10
set adc_hold_target 0.05
set adc_hold_rounds 8
# fast-corner delay of each cell in an ADC input, largest first; the last one tops up any remainder
# The figures are about the delays of cells beside the capture registers, and each round tops up
# what the one before left short, so a path ends within one small step above the target.
set adc_hold_cells {sg13g2_dlygate4sd3_1 0.24 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_1 0.04}

# Finish
set port_pin_layer Metal5
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
