name,figure,value
srx_chip,bench_bist_end_ns,72387
srx_chip,bench_bist_start_ns,28787
srx_chip,bench_cycles_per_symbol,72.144
srx_chip,bench_decode_end_ns,4.03399e+06
srx_chip,bench_decode_start_ns,1.60599e+06
srx_chip,cell_area_um2,962140
srx_chip,core_area_um2,4.35574e+06
srx_chip,die_area_um2,7.8288e+06
srx_chip,excepted_endpoints,286
srx_chip,exceptions,15
srx_chip,hold_slack_ns,0.052244
srx_chip,max_delays_ns,45.4065
srx_chip,period_ns,8.4688
srx_chip,power_mw,97.8977
srx_chip,setup_slack_ns,0.815821
srx_chip,synth_cells,44806
srx_chip,timed_endpoints,52826
srx_chip,wire_length_um,3.16223e+06
