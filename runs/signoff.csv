name,figure,value
wdec_partition,bench_bist_cycles,2602
wdec_partition,bench_cycles,2144
wdec_partition,bench_table_ready_cycles,272
wdec_partition,bench_weights_per_lane_cycle,2.599
wdec_partition,bench_west_east_cycles,14
wdec_partition,cell_area_um2,7834.9
wdec_partition,core_area_um2,14465.2
wdec_partition,die_area_um2,14889.3
wdec_partition,excepted_endpoints,0
wdec_partition,exceptions,4
wdec_partition,hold_slack_ns,0.009727
wdec_partition,period_ns,0.909
wdec_partition,power_mw,44.1296
wdec_partition,setup_slack_ns,0.023866
wdec_partition,synth_cells,48994
wdec_partition,timed_endpoints,46941
wdec_partition,wire_length_um,443586
