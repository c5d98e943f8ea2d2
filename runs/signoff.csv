name,figure,value
gjovik_srx,bench_merge_cycles,347
gjovik_srx,cell_area_um2,748440
gjovik_srx,core_area_um2,4.7303e+06
gjovik_srx,die_area_um2,4.80496e+06
gjovik_srx,excepted_endpoints,128
gjovik_srx,exceptions,14
gjovik_srx,hold_slack_ns,0.091988
gjovik_srx,max_delays_ns,8.474
gjovik_srx,period_ns,8.474
gjovik_srx,power_mw,40.3415
gjovik_srx,setup_slack_ns,0.40429
gjovik_srx,synth_cells,31585
gjovik_srx,timed_endpoints,33792
gjovik_srx,wire_length_um,3.77483e+06
