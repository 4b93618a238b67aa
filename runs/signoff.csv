name,figure,value
frame_store,bench_cycles,42689
frame_store,bench_drain_words_per_cycle,0.992
frame_store,bench_pixels_per_cycle,8
frame_store,cell_area_um2,636374
frame_store,core_area_um2,3.60178e+06
frame_store,die_area_um2,3.6873e+06
frame_store,excepted_endpoints,5588
frame_store,exceptions,12
frame_store,hold_slack_ns,0.096993
frame_store,max_delays_ns,8.47
frame_store,period_ns,8.47
frame_store,power_mw,16.6732
frame_store,setup_slack_ns,1.2322
frame_store,synth_cells,19979
frame_store,timed_endpoints,40296
frame_store,wire_length_um,2.79829e+06
frame_store_eco1,bench_cycles,42689
frame_store_eco1,bench_drain_words_per_cycle,0.992
frame_store_eco1,bench_pixels_per_cycle,8
frame_store_eco1,cell_area_um2,636374
frame_store_eco1,core_area_um2,3.60178e+06
frame_store_eco1,die_area_um2,3.6873e+06
frame_store_eco1,excepted_endpoints,5592
frame_store_eco1,exceptions,12
frame_store_eco1,hold_slack_ns,0.096993
frame_store_eco1,max_delays_ns,8.47
frame_store_eco1,period_ns,8.47
frame_store_eco1,power_mw,16.6735
frame_store_eco1,setup_slack_ns,1.2322
frame_store_eco1,synth_cells,19984
frame_store_eco1,timed_endpoints,40302
frame_store_eco1,wire_length_um,2.8002e+06
