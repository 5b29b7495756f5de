# Synthesis of srx_chip
set out $::env(SYNTH_OUT)
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# slow corner; the first library sets the units and the macros come last
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# keep pads, scan flops, latches and delay cells out of the logic
# Input pads would otherwise serve as buffers; scan flops and lockup latches come in at layout.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# keep the registers of the RTL one for one, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top srx_chip -parameter ACS_UNITS=$::env(ACS_UNITS) {*}$::env(RTL_FILES)

# for the counts by unit only: keep srx_core's units, so that their cells carry the unit's name
# This netlist is not laid out. Names inside kept modules need hierarchical queries, so some
# constraints find nothing here.
set units_run [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units_run} {
    set_keep_hierarchy -across {clock_reset adc_frontend sample_fifo demodulator frame_sync deskew combiner
        viterbi out_port scan_out_mux mbist ring_if reg_node}
}
read_sdc $::env(SYNTH_SDC)

# keep the clock gates, clock muxes and the divided clock's buffer as written
foreach master {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_mux2_1 sg13g2_buf_8} {
    set kept [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {[llength $kept]} { set_dont_touch $kept }
}

if {$units_run} {
    synthesize -effort medium
    write_netlist -flat -paths $out/units.v
    exit 0
}

synthesize -effort medium -stages $out/stages
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist $out/srx_chip.v
