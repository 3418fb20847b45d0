name,figure,value
dem_tile,bench_feedback_interval_cycles,32
dem_tile,bench_latency_cycles,8
dem_tile,bench_latency_spread_cycles,0
dem_tile,bench_sample_words_per_kcycle,1000
dem_tile,cell_area_um2,3792.19
dem_tile,core_area_um2,6289.7
dem_tile,die_area_um2,6657.58
dem_tile,excepted_endpoints,0
dem_tile,exceptions,2
dem_tile,hold_slack_ns,0.012893
dem_tile,period_ns,0.833
dem_tile,power_mw,4.61928
dem_tile,setup_slack_ns,0.030624
dem_tile,synth_cells,20170
dem_tile,timed_endpoints,28287
dem_tile,wire_length_um,114057
dem_top,bench_feedback_interval_cycles,32
dem_top,bench_latency_cycles,8
dem_top,bench_latency_spread_cycles,0
dem_top,bench_sample_words_per_kcycle,1000
dem_top,cell_area_um2,4365.24
dem_top,core_area_um2,74630.2
dem_top,die_area_um2,75815.1
dem_top,excepted_endpoints,706
dem_top,exceptions,21
dem_top,hold_slack_ns,0.002945
dem_top,max_delays_ns,10.833
dem_top,period_ns,0.833
dem_top,power_mw,76.8726
dem_top,setup_slack_ns,0.038372
dem_top,synth_cells,17774
dem_top,timed_endpoints,57580
dem_top,wire_length_um,384376
