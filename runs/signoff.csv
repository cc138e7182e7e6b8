name,figure,value
brc_lane,bench_capped_window_bits,262784
brc_lane,bench_capped_windows,20
brc_lane,bench_cycles,71736
brc_lane,bench_gsamples_per_s,4.7527
brc_lane,bench_isolated_window_bits,316672
brc_lane,bench_isolated_window_lost_bits,319360
brc_lane,bench_search_latency_cycles,222
brc_lane,cell_area_um2,7429.3
brc_lane,core_area_um2,26227.5
brc_lane,die_area_um2,27651.2
brc_lane,excepted_endpoints,0
brc_lane,exceptions,3
brc_lane,hold_slack_ns,0.003258
brc_lane,period_ns,0.8417
brc_lane,power_mw,41.2561
brc_lane,setup_slack_ns,0.007737
brc_lane,synth_cells,42616
brc_lane,timed_endpoints,47049
brc_lane,wire_length_um,323284
brc_top,bench_capped_window_bits,262784
brc_top,bench_capped_windows,20
brc_top,bench_cycles,71736
brc_top,bench_gsamples_per_s,4.7527
brc_top,bench_isolated_window_bits,316672
brc_top,bench_isolated_window_lost_bits,319360
brc_top,bench_search_latency_cycles,222
brc_top,cell_area_um2,6513.79
brc_top,core_area_um2,131910
brc_top,die_area_um2,131910
brc_top,excepted_endpoints,6402
brc_top,exceptions,5
brc_top,hold_slack_ns,0.004107
brc_top,max_delays_ns,10.8417
brc_top,period_ns,0.8417
brc_top,power_mw,179.575
brc_top,setup_slack_ns,0.022393
brc_top,synth_cells,37872
brc_top,timed_endpoints,40826
brc_top,wire_length_um,379796
