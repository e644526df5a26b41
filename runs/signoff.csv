name,figure,value
iwc,bench_cold_rate_pct,56
iwc,bench_cycles,8299
iwc,bench_first_credit_ns,28.7
iwc,bench_owned_credit_cycles,6
iwc,bench_random_rate_pct,94.9
iwc,bench_slice_rate_pct,50
iwc,bench_spread_rate_pct,100
iwc,bench_write_rate_pct,100
iwc,cell_area_um2,12292.3
iwc,core_area_um2,233054
iwc,die_area_um2,235408
iwc,excepted_endpoints,4436
iwc,exceptions,10
iwc,hold_slack_ns,0.00497
iwc,max_delays_ns,10.8695
iwc,period_ns,0.8695
iwc,power_mw,586.421
iwc,setup_slack_ns,0.028136
iwc,synth_cells,32167
iwc,timed_endpoints,77782
iwc,wire_length_um,2.49537e+06
iwc_eco,bench_cold_rate_pct,56
iwc_eco,bench_cycles,8299
iwc_eco,bench_first_credit_ns,28.7
iwc_eco,bench_owned_credit_cycles,6
iwc_eco,bench_random_rate_pct,94.9
iwc_eco,bench_slice_rate_pct,50
iwc_eco,bench_spread_rate_pct,100
iwc_eco,bench_write_rate_pct,100
iwc_eco,cell_area_um2,12292.3
iwc_eco,core_area_um2,233054
iwc_eco,die_area_um2,235408
iwc_eco,eco_cells_pct,0.00148801
iwc_eco,excepted_endpoints,4436
iwc_eco,exceptions,10
iwc_eco,hold_slack_ns,0.00497
iwc_eco,max_delays_ns,10.8333
iwc_eco,period_ns,0.8333
iwc_eco,power_mw,605.271
iwc_eco,setup_slack_ns,0.005742
iwc_eco,synth_cells,32167
iwc_eco,timed_endpoints,77782
iwc_eco,wire_length_um,2.49537e+06
iwc_slice,bench_cold_rate_pct,56
iwc_slice,bench_cycles,8299
iwc_slice,bench_first_credit_ns,28.7
iwc_slice,bench_owned_credit_cycles,6
iwc_slice,bench_random_rate_pct,94.9
iwc_slice,bench_slice_rate_pct,50
iwc_slice,bench_spread_rate_pct,100
iwc_slice,bench_write_rate_pct,100
iwc_slice,cell_area_um2,6252.85
iwc_slice,core_area_um2,20142.8
iwc_slice,die_area_um2,20764.7
iwc_slice,excepted_endpoints,0
iwc_slice,exceptions,2
iwc_slice,hold_slack_ns,0.013057
iwc_slice,period_ns,0.8695
iwc_slice,power_mw,66.4631
iwc_slice,setup_slack_ns,0.030795
iwc_slice,synth_cells,25107
iwc_slice,timed_endpoints,44276
iwc_slice,wire_length_um,341201
iwc_slice_eco,bench_cold_rate_pct,56
iwc_slice_eco,bench_cycles,8299
iwc_slice_eco,bench_first_credit_ns,28.7
iwc_slice_eco,bench_owned_credit_cycles,6
iwc_slice_eco,bench_random_rate_pct,94.9
iwc_slice_eco,bench_slice_rate_pct,50
iwc_slice_eco,bench_spread_rate_pct,100
iwc_slice_eco,bench_write_rate_pct,100
iwc_slice_eco,cell_area_um2,6247.6
iwc_slice_eco,core_area_um2,20142.8
iwc_slice_eco,die_area_um2,20764.7
iwc_slice_eco,eco_cells_pct,2.24703
iwc_slice_eco,excepted_endpoints,0
iwc_slice_eco,exceptions,2
iwc_slice_eco,hold_slack_ns,0.007965
iwc_slice_eco,period_ns,0.8333
iwc_slice_eco,power_mw,68.5123
iwc_slice_eco,setup_slack_ns,0.019396
iwc_slice_eco,synth_cells,25107
iwc_slice_eco,timed_endpoints,44276
iwc_slice_eco,wire_length_um,341270
