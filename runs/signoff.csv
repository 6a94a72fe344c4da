name,figure,value
auklet_wdec,bench_bist_cycles,2602
auklet_wdec,bench_boundary_gap_excess,0
auklet_wdec,bench_boundary_lost_lookups,0
auklet_wdec,bench_boundary_table_slack,76
auklet_wdec,bench_cycles,2144
auklet_wdec,bench_table_ready_cycles,272
auklet_wdec,bench_weights_per_lane_cycle,2.599
auklet_wdec,bench_west_east_cycles,14
auklet_wdec,cell_area_um2,4924.64
auklet_wdec,core_area_um2,142862
auklet_wdec,die_area_um2,144509
auklet_wdec,excepted_endpoints,200
auklet_wdec,exceptions,8
auklet_wdec,hold_slack_ns,0.010706
auklet_wdec,max_delays_ns,0.909
auklet_wdec,period_ns,0.909
auklet_wdec,power_mw,369.655
auklet_wdec,setup_slack_ns,0.023202
auklet_wdec,synth_cells,26300
auklet_wdec,timed_endpoints,53798
auklet_wdec,wire_length_um,337681
auklet_wdec_l2,bench_bist_cycles,2602
auklet_wdec_l2,bench_boundary_cycles,282
auklet_wdec_l2,bench_boundary_gap_excess,0
auklet_wdec_l2,bench_boundary_lost_lookups,0
auklet_wdec_l2,bench_boundary_table_slack,390
auklet_wdec_l2,bench_cycles,6864
auklet_wdec_l2,bench_table_ready_cycles,272
auklet_wdec_l2,bench_weights_per_lane_cycle,2.883
auklet_wdec_l2,bench_weights_per_lane_cycle_channel,2.846
auklet_wdec_l2,bench_west_east_cycles,17
auklet_wdec_l2,cell_area_um2,4844.28
auklet_wdec_l2,core_area_um2,104895
auklet_wdec_l2,die_area_um2,106308
auklet_wdec_l2,excepted_endpoints,200
auklet_wdec_l2,exceptions,8
auklet_wdec_l2,hold_slack_ns,0.010847
auklet_wdec_l2,max_delays_ns,0.909
auklet_wdec_l2,period_ns,0.909
auklet_wdec_l2,power_mw,225.466
auklet_wdec_l2,setup_slack_ns,0.052832
auklet_wdec_l2,synth_cells,26216
auklet_wdec_l2,timed_endpoints,53222
auklet_wdec_l2,wire_length_um,302243
wdec_partition,bench_bist_cycles,2602
wdec_partition,bench_boundary_gap_excess,0
wdec_partition,bench_boundary_lost_lookups,0
wdec_partition,bench_boundary_table_slack,76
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
wdec_partition,power_mw,44.1299
wdec_partition,setup_slack_ns,0.023866
wdec_partition,synth_cells,48994
wdec_partition,timed_endpoints,46941
wdec_partition,wire_length_um,443586
wdec_partition_l2,bench_bist_cycles,2602
wdec_partition_l2,bench_boundary_cycles,282
wdec_partition_l2,bench_boundary_gap_excess,0
wdec_partition_l2,bench_boundary_lost_lookups,0
wdec_partition_l2,bench_boundary_table_slack,390
wdec_partition_l2,bench_cycles,6864
wdec_partition_l2,bench_table_ready_cycles,272
wdec_partition_l2,bench_weights_per_lane_cycle,2.883
wdec_partition_l2,bench_weights_per_lane_cycle_channel,2.846
wdec_partition_l2,bench_west_east_cycles,17
wdec_partition_l2,cell_area_um2,5573.98
wdec_partition_l2,core_area_um2,9571.01
wdec_partition_l2,die_area_um2,9909.73
wdec_partition_l2,excepted_endpoints,0
wdec_partition_l2,exceptions,4
wdec_partition_l2,hold_slack_ns,0.008368
wdec_partition_l2,period_ns,0.909
wdec_partition_l2,power_mw,26.2991
wdec_partition_l2,setup_slack_ns,0.029423
wdec_partition_l2,synth_cells,34058
wdec_partition_l2,timed_endpoints,36477
wdec_partition_l2,wire_length_um,279411
