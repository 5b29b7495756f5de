VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3400000 3400000 ) ;
ROW ROW_0 CoreSite 200000 200000 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_793 CoreSite 200000 3197540 N DO 6250 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 300000 ) N ;
    - sram_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1400000 300000 ) N ;
    - sram_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 800000 ) N ;
    - sram_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1400000 800000 ) N ;
    - sram_4 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 1300000 ) N ;
    - sram_5 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1400000 1300000 ) N ;
    - sram_6 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 1800000 ) N ;
    - sram_7 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1400000 1800000 ) N ;
    - sram_8 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 400000 2300000 ) N ;
    - sram_9 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1400000 2300000 ) N ;
END COMPONENTS
END DESIGN
