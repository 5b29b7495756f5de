# Liberty files of each corner
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set typ_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C $typ_libs \
    fast_1p32V_m40C $fast_libs]
