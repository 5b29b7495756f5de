run,stage,acs_units,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
1,synthesis,16,54723,,,,,,838301,01_acs_units.rst
2,synthesis,8,54499,,,,,,,01_acs_units.rst
2,synthesis,32,56950,,,,,,,01_acs_units.rst
3,detailed placement,8,,-5.440,-36.90,,,,,02_scan_order.rst
4,detailed placement,8,,-2.640,-35.70,-0.665,,,,02_scan_order.rst
5,detailed placement,8,,-1.907,-83.42,-0.647,,,,03_placement.rst
6,detailed placement,8,,-0.972,-14.52,-0.642,,,,03_placement.rst
7,detailed placement,8,40566,0.829,0.00,-0.669,,,,03_placement.rst
8,synthesis,8,40026,,,,,,640735,03_placement.rst
8,global placement and scan stitch,8,,-1.436,-114.45,-0.478,0.0988,,773617,03_placement.rst
8,detailed placement,8,,0.801,0.00,-0.628,,,813232,03_placement.rst
9,global route,8,,,,,88978,,,07_routing.rst
10,detailed route,8,,,,,4649,3317,,07_routing.rst
11,detailed route,8,,,,,9,3306,,07_routing.rst
12,detailed route,8,,0.885,0.00,0.060,7,0,,07_routing.rst
13,clock tree,8,,0.199,0.00,0.100,,,,06_clock_tree.rst
13,detailed route,8,,-0.266,-2.47,0.046,6,0,,06_clock_tree.rst
14,routed repair,8,,0.022,0.00,0.052,,0,,06_clock_tree.rst
15,clock tree,8,49809,0.802,0.00,0.100,,,831924,08_signoff_timing.rst
15,global route,8,55056,0.536,0.00,0.100,7,,864386,08_signoff_timing.rst
15,routed repair and fill,8,55063,0.120,0.00,0.053,7,0,864415,08_signoff_timing.rst
15,sign-off timing,8,,0.723,0.00,0.054,,,,08_signoff_timing.rst
16,clock tree,8,50628,0.695,0.00,0.100,,,848807,08_signoff_timing.rst
16,global route,8,56135,0.495,0.00,0.081,56,,884582,08_signoff_timing.rst
16,routed repair and fill,8,56145,0.055,0.00,0.059,56,0,884609,08_signoff_timing.rst
17,global route,8,,0.006,0.00,0.102,2454,,,09_floorplan.rst
17,routed repair and fill,8,55331,0.018,0.00,0.090,2454,0,871413,09_floorplan.rst
17,sign-off timing,8,,0.488,0.00,0.071,,,,09_floorplan.rst
18,sign-off by group,8,55331,0.488,0.00,0.086,,15,871413,10_signoff_groups.rst
19,routed ECO and fill,8,55873,0.789,0.00,0.105,2592,,,11_eco_limits.rst
20,whole sign-off,8,55873,0.789,0.00,0.105,2592,14,875940,12_full_signoff.rst
21,whole sign-off (pass),8,55873,0.789,0.00,0.105,2592,0,875940,13_signoff_pass.rst
22,global route,8,,-0.397,-0.40,0.187,1765,,,14_closure_layout.rst
23,routed ECO and fill,8,,1.184,0.00,0.076,0,0,,14_closure_layout.rst
24,routed ECO and fill,8,,0.938,0.00,0.055,0,0,,14_closure_layout.rst
25,whole sign-off (pass),8,41076,0.415,0.00,0.074,811,0,838070,15_closure_signoff.rst
26,routed ECO and fill,8,,0.855,0.00,0.060,0,0,,15_closure_signoff.rst
27,whole sign-off (pass),8,41182,1.049,0.00,0.053,0,0,842030,16_closure_pass.rst
28,release sign-off (record fail),8,41170,0.773,0.00,0.062,0,0,827907,20_release.rst
29,release sign-off (pass),8,41170,0.773,0.00,0.062,0,0,827907,20_release.rst
30,whole sign-off (record),8,40919,0.719,0.00,0.052,0,0,836567,22_record_run.rst
31,release sign-off (pass),8,40919,0.719,0.00,0.052,0,0,836567,24_release.rst
32,whole sign-off (record),8,40919,0.719,0.00,0.052,0,0,836567,26_record_run.rst
33,whole sign-off (record),8,40919,0.723,0.00,0.052,0,0,858340,27_crosstalk_record.rst
34,release sign-off (pass),8,40919,0.723,0.00,0.052,0,0,858340,28_release.rst
35,sign-off bench groups (partial),8,40919,,,,,,,29_bench_time.rst
36,whole sign-off (record),8,40919,0.723,0.00,0.052,0,0,858340,30_record_run.rst
37,whole sign-off (record),8,40919,0.803,0.00,0.036,0,0,881933,31_decap_spares.rst
38,sign-off figure checks (partial record),8,40919,1.022,0.00,0.029,0,,885924,31_decap_spares.rst
39,release sign-off (pass),8,40919,1.022,0.00,0.029,0,0,885924,32_release.rst
40,sign-off figure checks (partial record),8,41505,0.114,0.00,0.037,0,,882297,33_receiver_faults.rst
41,release sign-off (pass),8,41505,0.114,0.00,0.037,0,0,882297,33_receiver_faults.rst
42,sign-off figure checks (partial record),8,42419,0.691,0.00,0.039,0,,908769,34_half_skew_sign.rst
43,release sign-off (stopped at clocks fail: slew 184.9 ps),8,42419,0.691,0.00,0.039,0,,908769,34_half_skew_sign.rst
44,flow with clock-wire repair at 200 um (stopped: shift hold -0.099 ns),8,42419,0.406,0.00,-0.099,0,,,34_half_skew_sign.rst
45,release sign-off (pass),8,42419,0.662,0.00,0.042,0,0,922380,34_half_skew_sign.rst
46,sign-off figure checks (partial record),8,42419,0.662,0.00,0.042,0,,922380,34_half_skew_sign.rst
47,sign-off timing groups (clocks fail: shift port skew 1.952 ns),8,,0.367,0.00,0.021,0,,,35_pairing_check.rst
48,sign-off figure checks (partial record),8,42427,0.494,0.00,0.027,0,,917870,35_pairing_check.rst
49,release sign-off (pass),8,42427,0.494,0.00,0.027,0,0,917870,35_pairing_check.rst
50,sign-off timing groups (clocks fail: typical clock slew 158.7 ps),8,44584,0.008,0.00,0.016,0,,,36_pairing_by_frames.rst
51,sign-off timing groups (pass),8,,0.059,0.00,0.034,0,,,36_pairing_by_frames.rst
52,sign-off timing groups (pass),8,44511,0.639,0.00,0.045,0,,,36_pairing_by_frames.rst
53,sign-off figure checks (partial record),8,44511,0.639,0.00,0.045,0,,981538,36_pairing_by_frames.rst
54,sign-off timing groups (pass),8,44806,0.816,0.00,0.052,0,,,37_unpaired_placement.rst
55,sign-off figure checks (partial record),8,44806,0.816,0.00,0.052,0,,962140,37_unpaired_placement.rst
56,release sign-off (pass),8,44806,0.816,0.00,0.052,0,0,962140,37_unpaired_placement.rst
