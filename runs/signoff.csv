name,figure,value
srx_chip,bench_bist_end_ns,72387
srx_chip,bench_bist_start_ns,28787
srx_chip,bench_cycles_per_symbol,72.144
srx_chip,bench_decode_end_ns,4.03399e+06
srx_chip,bench_decode_start_ns,1.60599e+06
srx_chip,cell_area_um2,917869
srx_chip,core_area_um2,4.35574e+06
srx_chip,die_area_um2,7.8288e+06
srx_chip,excepted_endpoints,284
srx_chip,exceptions,15
srx_chip,hold_slack_ns,0.027389
srx_chip,max_delays_ns,45.4065
srx_chip,period_ns,8.4688
srx_chip,power_mw,95.8254
srx_chip,setup_slack_ns,0.49435
srx_chip,synth_cells,42427
srx_chip,timed_endpoints,51117
srx_chip,wire_length_um,2.89094e+06
