name,figure,value
auklet_wdec,bench_bist_cycles,2602
auklet_wdec,bench_boundary_gap_excess,0
auklet_wdec,bench_boundary_lost_lookups,0
auklet_wdec,bench_boundary_table_slack,76
auklet_wdec,bench_cycles,57279
auklet_wdec,bench_rate_one_length_1,4
auklet_wdec,bench_rate_one_length_2,4
auklet_wdec,bench_rate_one_length_3,2.001
auklet_wdec,bench_rate_one_length_4,2.001
auklet_wdec,bench_rate_one_length_5,1.001
auklet_wdec,bench_rate_one_length_6,0.963
auklet_wdec,bench_rate_one_length_7,0.945
auklet_wdec,bench_rate_one_length_8,0.865
auklet_wdec,bench_rate_peaked_highest,2.571
auklet_wdec,bench_rate_peaked_lowest,2.496
auklet_wdec,bench_rate_peaked_sets_below_goal,1
auklet_wdec,bench_rate_six_to_one,1.865
auklet_wdec,bench_rate_skewed,2.263
auklet_wdec,bench_table_ready_cycles,272
auklet_wdec,bench_weights_per_lane_cycle,2.599
auklet_wdec,bench_west_east_cycles,14
auklet_wdec,cell_area_um2,4916.7
auklet_wdec,core_area_um2,142862
auklet_wdec,die_area_um2,144509
auklet_wdec,excepted_endpoints,200
auklet_wdec,exceptions,7
auklet_wdec,hold_slack_ns,0.013819
auklet_wdec,max_delays_ns,0.909
auklet_wdec,period_ns,0.909
auklet_wdec,power_mw,296.239
auklet_wdec,setup_slack_ns,0.062789
auklet_wdec,synth_cells,25988
auklet_wdec,timed_endpoints,61121
auklet_wdec,wire_length_um,338946
auklet_wdec_l2,bench_bist_cycles,2602
auklet_wdec_l2,bench_boundary_cycles,282
auklet_wdec_l2,bench_boundary_gap_excess,0
auklet_wdec_l2,bench_boundary_lost_lookups,0
auklet_wdec_l2,bench_boundary_table_slack,390
auklet_wdec_l2,bench_cycles,101473
auklet_wdec_l2,bench_rate_one_length_1,4
auklet_wdec_l2,bench_rate_one_length_2,4
auklet_wdec_l2,bench_rate_one_length_3,2.001
auklet_wdec_l2,bench_rate_one_length_4,2.001
auklet_wdec_l2,bench_rate_one_length_5,1.001
auklet_wdec_l2,bench_rate_one_length_6,0.98
auklet_wdec_l2,bench_rate_one_length_7,0.97
auklet_wdec_l2,bench_rate_one_length_8,0.924
auklet_wdec_l2,bench_rate_peaked_highest,2.785
auklet_wdec_l2,bench_rate_peaked_lowest,2.69
auklet_wdec_l2,bench_rate_peaked_sets_below_goal,0
auklet_wdec_l2,bench_rate_six_to_one,2.082
auklet_wdec_l2,bench_rate_skewed,2.441
auklet_wdec_l2,bench_table_ready_cycles,272
auklet_wdec_l2,bench_weights_per_lane_cycle,2.883
auklet_wdec_l2,bench_weights_per_lane_cycle_channel,2.846
auklet_wdec_l2,bench_west_east_cycles,17
auklet_wdec_l2,cell_area_um2,4868.44
auklet_wdec_l2,core_area_um2,104895
auklet_wdec_l2,die_area_um2,106308
auklet_wdec_l2,excepted_endpoints,200
auklet_wdec_l2,exceptions,7
auklet_wdec_l2,hold_slack_ns,0.010632
auklet_wdec_l2,max_delays_ns,0.909
auklet_wdec_l2,period_ns,0.909
auklet_wdec_l2,power_mw,186.248
auklet_wdec_l2,setup_slack_ns,0.058859
auklet_wdec_l2,synth_cells,26567
auklet_wdec_l2,timed_endpoints,60449
auklet_wdec_l2,wire_length_um,304613
wdec_partition,bench_bist_cycles,2602
wdec_partition,bench_boundary_gap_excess,0
wdec_partition,bench_boundary_lost_lookups,0
wdec_partition,bench_boundary_table_slack,76
wdec_partition,bench_cycles,57279
wdec_partition,bench_rate_one_length_1,4
wdec_partition,bench_rate_one_length_2,4
wdec_partition,bench_rate_one_length_3,2.001
wdec_partition,bench_rate_one_length_4,2.001
wdec_partition,bench_rate_one_length_5,1.001
wdec_partition,bench_rate_one_length_6,0.963
wdec_partition,bench_rate_one_length_7,0.945
wdec_partition,bench_rate_one_length_8,0.865
wdec_partition,bench_rate_peaked_highest,2.571
wdec_partition,bench_rate_peaked_lowest,2.496
wdec_partition,bench_rate_peaked_sets_below_goal,1
wdec_partition,bench_rate_six_to_one,1.865
wdec_partition,bench_rate_skewed,2.263
wdec_partition,bench_table_ready_cycles,272
wdec_partition,bench_weights_per_lane_cycle,2.599
wdec_partition,bench_west_east_cycles,14
wdec_partition,cell_area_um2,7778.56
wdec_partition,core_area_um2,14465.2
wdec_partition,die_area_um2,14889.3
wdec_partition,excepted_endpoints,0
wdec_partition,exceptions,3
wdec_partition,hold_slack_ns,0.009036
wdec_partition,period_ns,0.909
wdec_partition,power_mw,35.3246
wdec_partition,setup_slack_ns,0.033015
wdec_partition,synth_cells,48579
wdec_partition,timed_endpoints,54527
wdec_partition,wire_length_um,425172
wdec_partition_l2,bench_bist_cycles,2602
wdec_partition_l2,bench_boundary_cycles,282
wdec_partition_l2,bench_boundary_gap_excess,0
wdec_partition_l2,bench_boundary_lost_lookups,0
wdec_partition_l2,bench_boundary_table_slack,390
wdec_partition_l2,bench_cycles,101473
wdec_partition_l2,bench_rate_one_length_1,4
wdec_partition_l2,bench_rate_one_length_2,4
wdec_partition_l2,bench_rate_one_length_3,2.001
wdec_partition_l2,bench_rate_one_length_4,2.001
wdec_partition_l2,bench_rate_one_length_5,1.001
wdec_partition_l2,bench_rate_one_length_6,0.98
wdec_partition_l2,bench_rate_one_length_7,0.97
wdec_partition_l2,bench_rate_one_length_8,0.924
wdec_partition_l2,bench_rate_peaked_highest,2.785
wdec_partition_l2,bench_rate_peaked_lowest,2.69
wdec_partition_l2,bench_rate_peaked_sets_below_goal,0
wdec_partition_l2,bench_rate_six_to_one,2.082
wdec_partition_l2,bench_rate_skewed,2.441
wdec_partition_l2,bench_table_ready_cycles,272
wdec_partition_l2,bench_weights_per_lane_cycle,2.883
wdec_partition_l2,bench_weights_per_lane_cycle_channel,2.846
wdec_partition_l2,bench_west_east_cycles,17
wdec_partition_l2,cell_area_um2,5576.72
wdec_partition_l2,core_area_um2,9571.01
wdec_partition_l2,die_area_um2,9909.73
wdec_partition_l2,excepted_endpoints,0
wdec_partition_l2,exceptions,3
wdec_partition_l2,hold_slack_ns,0.007496
wdec_partition_l2,period_ns,0.909
wdec_partition_l2,power_mw,21.6306
wdec_partition_l2,setup_slack_ns,0.025473
wdec_partition_l2,synth_cells,33797
wdec_partition_l2,timed_endpoints,42406
wdec_partition_l2,wire_length_um,290051
