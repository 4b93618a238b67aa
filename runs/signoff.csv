name,figure,value
frame_store,bench_cycles,42689
frame_store,bench_drain_words_per_cycle,0.992
frame_store,bench_pixels_per_cycle,8
frame_store,cell_area_um2,635129
frame_store,core_area_um2,3.60178e+06
frame_store,die_area_um2,3.6873e+06
frame_store,excepted_endpoints,5592
frame_store,exceptions,12
frame_store,hold_slack_ns,0.102437
frame_store,max_delays_ns,8.47
frame_store,period_ns,8.47
frame_store,power_mw,14.8636
frame_store,setup_slack_ns,1.52792
frame_store,synth_cells,20487
frame_store,timed_endpoints,40593
frame_store,wire_length_um,2.69979e+06
frame_store_133,bench_cycles,42687
frame_store_133,bench_drain_words_per_cycle,0.992
frame_store_133,bench_pixels_per_cycle,8
frame_store_133,cell_area_um2,635129
frame_store_133,core_area_um2,3.60178e+06
frame_store_133,die_area_um2,3.6873e+06
frame_store_133,excepted_endpoints,5592
frame_store_133,exceptions,12
frame_store_133,hold_slack_ns,0.102437
frame_store_133,max_delays_ns,7.5
frame_store_133,period_ns,7.5
frame_store_133,power_mw,16.7774
frame_store_133,setup_slack_ns,0.557923
frame_store_133,synth_cells,20487
frame_store_133,timed_endpoints,40593
frame_store_133,wire_length_um,2.69979e+06
frame_store_4k,bench_cycles,42689
frame_store_4k,bench_drain_words_per_cycle,0.992
frame_store_4k,bench_pixels_per_cycle,8
frame_store_4k,cell_area_um2,634951
frame_store_4k,core_area_um2,4.63136e+06
frame_store_4k,die_area_um2,4.72824e+06
frame_store_4k,excepted_endpoints,5604
frame_store_4k,exceptions,12
frame_store_4k,hold_slack_ns,0.112045
frame_store_4k,max_delays_ns,8.47
frame_store_4k,period_ns,8.47
frame_store_4k,power_mw,14.9776
frame_store_4k,setup_slack_ns,1.35425
frame_store_4k,synth_cells,20509
frame_store_4k,timed_endpoints,40662
frame_store_4k,wire_length_um,2.5803e+06
frame_store_4k_133,bench_cycles,42687
frame_store_4k_133,bench_drain_words_per_cycle,0.992
frame_store_4k_133,bench_pixels_per_cycle,8
frame_store_4k_133,cell_area_um2,634951
frame_store_4k_133,core_area_um2,4.63136e+06
frame_store_4k_133,die_area_um2,4.72824e+06
frame_store_4k_133,excepted_endpoints,5604
frame_store_4k_133,exceptions,12
frame_store_4k_133,hold_slack_ns,0.112045
frame_store_4k_133,max_delays_ns,7.5
frame_store_4k_133,period_ns,7.5
frame_store_4k_133,power_mw,16.904
frame_store_4k_133,setup_slack_ns,0.384248
frame_store_4k_133,synth_cells,20509
frame_store_4k_133,timed_endpoints,40662
frame_store_4k_133,wire_length_um,2.5803e+06
frame_store_compact,bench_cycles,42689
frame_store_compact,bench_drain_words_per_cycle,0.992
frame_store_compact,bench_pixels_per_cycle,8
frame_store_compact,cell_area_um2,649486
frame_store_compact,core_area_um2,3.07584e+06
frame_store_compact,die_area_um2,3.15649e+06
frame_store_compact,excepted_endpoints,5592
frame_store_compact,exceptions,12
frame_store_compact,hold_slack_ns,0.104375
frame_store_compact,max_delays_ns,8.47
frame_store_compact,period_ns,8.47
frame_store_compact,power_mw,15.2067
frame_store_compact,setup_slack_ns,1.62248
frame_store_compact,synth_cells,20487
frame_store_compact,timed_endpoints,40593
frame_store_compact,wire_length_um,2.61245e+06
frame_store_compact_133,bench_cycles,42687
frame_store_compact_133,bench_drain_words_per_cycle,0.992
frame_store_compact_133,bench_pixels_per_cycle,8
frame_store_compact_133,cell_area_um2,649486
frame_store_compact_133,core_area_um2,3.07584e+06
frame_store_compact_133,die_area_um2,3.15649e+06
frame_store_compact_133,excepted_endpoints,5592
frame_store_compact_133,exceptions,12
frame_store_compact_133,hold_slack_ns,0.104375
frame_store_compact_133,max_delays_ns,7.5
frame_store_compact_133,period_ns,7.5
frame_store_compact_133,power_mw,17.1634
frame_store_compact_133,setup_slack_ns,0.652481
frame_store_compact_133,synth_cells,20487
frame_store_compact_133,timed_endpoints,40593
frame_store_compact_133,wire_length_um,2.61245e+06
