name,figure,value
gjovik_srx,bench_merge_cycles,347
gjovik_srx,cell_area_um2,748251
gjovik_srx,core_area_um2,4.7303e+06
gjovik_srx,die_area_um2,4.80496e+06
gjovik_srx,excepted_endpoints,128
gjovik_srx,exceptions,14
gjovik_srx,hold_slack_ns,0.157379
gjovik_srx,max_delays_ns,8.474
gjovik_srx,period_ns,8.474
gjovik_srx,power_mw,10.6973
gjovik_srx,setup_slack_ns,1.00225
gjovik_srx,synth_cells,30912
gjovik_srx,timed_endpoints,34931
gjovik_srx,wire_length_um,3.84835e+06
gjovik_srx_133,bench_merge_cycles,347
gjovik_srx_133,cell_area_um2,774852
gjovik_srx_133,core_area_um2,4.7303e+06
gjovik_srx_133,die_area_um2,4.80496e+06
gjovik_srx_133,excepted_endpoints,128
gjovik_srx_133,exceptions,14
gjovik_srx_133,hold_slack_ns,0.120448
gjovik_srx_133,max_delays_ns,7.5
gjovik_srx_133,period_ns,7.5
gjovik_srx_133,power_mw,11.7193
gjovik_srx_133,setup_slack_ns,0.085447
gjovik_srx_133,synth_cells,31800
gjovik_srx_133,timed_endpoints,34931
gjovik_srx_133,wire_length_um,4.45044e+06
gjovik_srx_eco,bench_merge_cycles,347
gjovik_srx_eco,cell_area_um2,752190
gjovik_srx_eco,core_area_um2,4.7303e+06
gjovik_srx_eco,die_area_um2,4.80496e+06
gjovik_srx_eco,eco_changed_cells,1206
gjovik_srx_eco,excepted_endpoints,128
gjovik_srx_eco,exceptions,14
gjovik_srx_eco,hold_slack_ns,0.092188
gjovik_srx_eco,max_delays_ns,8.474
gjovik_srx_eco,period_ns,8.474
gjovik_srx_eco,power_mw,10.7038
gjovik_srx_eco,setup_slack_ns,1.00277
gjovik_srx_eco,synth_cells,30912
gjovik_srx_eco,timed_endpoints,34931
gjovik_srx_eco,wire_length_um,3.84847e+06
