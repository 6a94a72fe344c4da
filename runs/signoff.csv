name,figure,value
auklet_wdec,bench_bist_cycles,2602
auklet_wdec,bench_boundary_gap_excess,0
auklet_wdec,bench_boundary_lost_lookups,0
auklet_wdec,bench_boundary_table_slack,76
auklet_wdec,bench_cycles,2144
auklet_wdec,bench_rate_mixed_5_below_goal,2
auklet_wdec,bench_rate_mixed_5_highest,2.516
auklet_wdec,bench_rate_mixed_5_lowest,2.441
auklet_wdec,bench_rate_mixed_6_below_goal,1
auklet_wdec,bench_rate_mixed_6_highest,2.571
auklet_wdec,bench_rate_mixed_6_lowest,2.493
auklet_wdec,bench_rate_mixed_7_below_goal,6
auklet_wdec,bench_rate_mixed_7_highest,2.319
auklet_wdec,bench_rate_mixed_7_lowest,2.265
auklet_wdec,bench_rate_mixed_8_below_goal,6
auklet_wdec,bench_rate_mixed_8_highest,1.922
auklet_wdec,bench_rate_mixed_8_lowest,1.869
auklet_wdec,bench_rate_one_length_1,4
auklet_wdec,bench_rate_one_length_2,4
auklet_wdec,bench_rate_one_length_3,2.001
auklet_wdec,bench_rate_one_length_4,2.001
auklet_wdec,bench_rate_one_length_5,1.001
auklet_wdec,bench_rate_one_length_6,0.963
auklet_wdec,bench_rate_one_length_7,0.945
auklet_wdec,bench_rate_one_length_8,0.865
auklet_wdec,bench_rate_peaked_10_below_goal,0
auklet_wdec,bench_rate_peaked_10_highest,2.629
auklet_wdec,bench_rate_peaked_10_lowest,2.521
auklet_wdec,bench_rate_peaked_7_below_goal,5
auklet_wdec,bench_rate_peaked_7_highest,2.511
auklet_wdec,bench_rate_peaked_7_lowest,2.476
auklet_wdec,bench_rate_peaked_8_below_goal,3
auklet_wdec,bench_rate_peaked_8_highest,2.587
auklet_wdec,bench_rate_peaked_8_lowest,2.444
auklet_wdec,bench_table_ready_cycles,272
auklet_wdec,bench_weights_per_lane_cycle,2.599
auklet_wdec,bench_west_east_cycles,14
auklet_wdec,cell_area_um2,4915.81
auklet_wdec,core_area_um2,142862
auklet_wdec,die_area_um2,144509
auklet_wdec,excepted_endpoints,200
auklet_wdec,exceptions,7
auklet_wdec,hold_slack_ns,0.011855
auklet_wdec,max_delays_ns,0.909
auklet_wdec,period_ns,0.909
auklet_wdec,power_mw,370.851
auklet_wdec,setup_slack_ns,0.042933
auklet_wdec,synth_cells,26413
auklet_wdec,timed_endpoints,61121
auklet_wdec,wire_length_um,335297
auklet_wdec_l2,bench_bist_cycles,2602
auklet_wdec_l2,bench_boundary_cycles,282
auklet_wdec_l2,bench_boundary_gap_excess,0
auklet_wdec_l2,bench_boundary_lost_lookups,0
auklet_wdec_l2,bench_boundary_table_slack,390
auklet_wdec_l2,bench_cycles,6864
auklet_wdec_l2,bench_rate_mixed_5_below_goal,0
auklet_wdec_l2,bench_rate_mixed_5_highest,2.77
auklet_wdec_l2,bench_rate_mixed_5_lowest,2.726
auklet_wdec_l2,bench_rate_mixed_6_below_goal,0
auklet_wdec_l2,bench_rate_mixed_6_highest,2.764
auklet_wdec_l2,bench_rate_mixed_6_lowest,2.722
auklet_wdec_l2,bench_rate_mixed_7_below_goal,6
auklet_wdec_l2,bench_rate_mixed_7_highest,2.476
auklet_wdec_l2,bench_rate_mixed_7_lowest,2.431
auklet_wdec_l2,bench_rate_mixed_8_below_goal,6
auklet_wdec_l2,bench_rate_mixed_8_highest,2.1
auklet_wdec_l2,bench_rate_mixed_8_lowest,2.05
auklet_wdec_l2,bench_rate_one_length_1,4
auklet_wdec_l2,bench_rate_one_length_2,4
auklet_wdec_l2,bench_rate_one_length_3,2.001
auklet_wdec_l2,bench_rate_one_length_4,2.001
auklet_wdec_l2,bench_rate_one_length_5,1.001
auklet_wdec_l2,bench_rate_one_length_6,0.98
auklet_wdec_l2,bench_rate_one_length_7,0.97
auklet_wdec_l2,bench_rate_one_length_8,0.924
auklet_wdec_l2,bench_rate_peaked_10_below_goal,0
auklet_wdec_l2,bench_rate_peaked_10_highest,2.848
auklet_wdec_l2,bench_rate_peaked_10_lowest,2.735
auklet_wdec_l2,bench_rate_peaked_7_below_goal,0
auklet_wdec_l2,bench_rate_peaked_7_highest,2.743
auklet_wdec_l2,bench_rate_peaked_7_lowest,2.696
auklet_wdec_l2,bench_rate_peaked_8_below_goal,0
auklet_wdec_l2,bench_rate_peaked_8_highest,2.759
auklet_wdec_l2,bench_rate_peaked_8_lowest,2.665
auklet_wdec_l2,bench_table_ready_cycles,272
auklet_wdec_l2,bench_weights_per_lane_cycle,2.883
auklet_wdec_l2,bench_weights_per_lane_cycle_channel,2.846
auklet_wdec_l2,bench_west_east_cycles,17
auklet_wdec_l2,cell_area_um2,4966.69
auklet_wdec_l2,core_area_um2,104895
auklet_wdec_l2,die_area_um2,106308
auklet_wdec_l2,excepted_endpoints,200
auklet_wdec_l2,exceptions,7
auklet_wdec_l2,hold_slack_ns,0.012776
auklet_wdec_l2,max_delays_ns,0.909
auklet_wdec_l2,period_ns,0.909
auklet_wdec_l2,power_mw,228.485
auklet_wdec_l2,setup_slack_ns,0.026422
auklet_wdec_l2,synth_cells,26299
auklet_wdec_l2,timed_endpoints,60449
auklet_wdec_l2,wire_length_um,303480
wdec_partition,bench_bist_cycles,2602
wdec_partition,bench_boundary_gap_excess,0
wdec_partition,bench_boundary_lost_lookups,0
wdec_partition,bench_boundary_table_slack,76
wdec_partition,bench_cycles,2144
wdec_partition,bench_rate_mixed_5_below_goal,2
wdec_partition,bench_rate_mixed_5_highest,2.516
wdec_partition,bench_rate_mixed_5_lowest,2.441
wdec_partition,bench_rate_mixed_6_below_goal,1
wdec_partition,bench_rate_mixed_6_highest,2.571
wdec_partition,bench_rate_mixed_6_lowest,2.493
wdec_partition,bench_rate_mixed_7_below_goal,6
wdec_partition,bench_rate_mixed_7_highest,2.319
wdec_partition,bench_rate_mixed_7_lowest,2.265
wdec_partition,bench_rate_mixed_8_below_goal,6
wdec_partition,bench_rate_mixed_8_highest,1.922
wdec_partition,bench_rate_mixed_8_lowest,1.869
wdec_partition,bench_rate_one_length_1,4
wdec_partition,bench_rate_one_length_2,4
wdec_partition,bench_rate_one_length_3,2.001
wdec_partition,bench_rate_one_length_4,2.001
wdec_partition,bench_rate_one_length_5,1.001
wdec_partition,bench_rate_one_length_6,0.963
wdec_partition,bench_rate_one_length_7,0.945
wdec_partition,bench_rate_one_length_8,0.865
wdec_partition,bench_rate_peaked_10_below_goal,0
wdec_partition,bench_rate_peaked_10_highest,2.629
wdec_partition,bench_rate_peaked_10_lowest,2.521
wdec_partition,bench_rate_peaked_7_below_goal,5
wdec_partition,bench_rate_peaked_7_highest,2.511
wdec_partition,bench_rate_peaked_7_lowest,2.476
wdec_partition,bench_rate_peaked_8_below_goal,3
wdec_partition,bench_rate_peaked_8_highest,2.587
wdec_partition,bench_rate_peaked_8_lowest,2.444
wdec_partition,bench_table_ready_cycles,272
wdec_partition,bench_weights_per_lane_cycle,2.599
wdec_partition,bench_west_east_cycles,14
wdec_partition,cell_area_um2,7761.4
wdec_partition,core_area_um2,14465.2
wdec_partition,die_area_um2,14889.3
wdec_partition,excepted_endpoints,0
wdec_partition,exceptions,3
wdec_partition,hold_slack_ns,0.008468
wdec_partition,period_ns,0.909
wdec_partition,power_mw,44.2697
wdec_partition,setup_slack_ns,0.027452
wdec_partition,synth_cells,48579
wdec_partition,timed_endpoints,54527
wdec_partition,wire_length_um,424860
wdec_partition_l2,bench_bist_cycles,2602
wdec_partition_l2,bench_boundary_cycles,282
wdec_partition_l2,bench_boundary_gap_excess,0
wdec_partition_l2,bench_boundary_lost_lookups,0
wdec_partition_l2,bench_boundary_table_slack,390
wdec_partition_l2,bench_cycles,6864
wdec_partition_l2,bench_rate_mixed_5_below_goal,0
wdec_partition_l2,bench_rate_mixed_5_highest,2.77
wdec_partition_l2,bench_rate_mixed_5_lowest,2.726
wdec_partition_l2,bench_rate_mixed_6_below_goal,0
wdec_partition_l2,bench_rate_mixed_6_highest,2.764
wdec_partition_l2,bench_rate_mixed_6_lowest,2.722
wdec_partition_l2,bench_rate_mixed_7_below_goal,6
wdec_partition_l2,bench_rate_mixed_7_highest,2.476
wdec_partition_l2,bench_rate_mixed_7_lowest,2.431
wdec_partition_l2,bench_rate_mixed_8_below_goal,6
wdec_partition_l2,bench_rate_mixed_8_highest,2.1
wdec_partition_l2,bench_rate_mixed_8_lowest,2.05
wdec_partition_l2,bench_rate_one_length_1,4
wdec_partition_l2,bench_rate_one_length_2,4
wdec_partition_l2,bench_rate_one_length_3,2.001
wdec_partition_l2,bench_rate_one_length_4,2.001
wdec_partition_l2,bench_rate_one_length_5,1.001
wdec_partition_l2,bench_rate_one_length_6,0.98
wdec_partition_l2,bench_rate_one_length_7,0.97
wdec_partition_l2,bench_rate_one_length_8,0.924
wdec_partition_l2,bench_rate_peaked_10_below_goal,0
wdec_partition_l2,bench_rate_peaked_10_highest,2.848
wdec_partition_l2,bench_rate_peaked_10_lowest,2.735
wdec_partition_l2,bench_rate_peaked_7_below_goal,0
wdec_partition_l2,bench_rate_peaked_7_highest,2.743
wdec_partition_l2,bench_rate_peaked_7_lowest,2.696
wdec_partition_l2,bench_rate_peaked_8_below_goal,0
wdec_partition_l2,bench_rate_peaked_8_highest,2.759
wdec_partition_l2,bench_rate_peaked_8_lowest,2.665
wdec_partition_l2,bench_table_ready_cycles,272
wdec_partition_l2,bench_weights_per_lane_cycle,2.883
wdec_partition_l2,bench_weights_per_lane_cycle_channel,2.846
wdec_partition_l2,bench_west_east_cycles,17
wdec_partition_l2,cell_area_um2,5566.47
wdec_partition_l2,core_area_um2,9571.01
wdec_partition_l2,die_area_um2,9909.73
wdec_partition_l2,excepted_endpoints,0
wdec_partition_l2,exceptions,3
wdec_partition_l2,hold_slack_ns,0.00858
wdec_partition_l2,period_ns,0.909
wdec_partition_l2,power_mw,26.6785
wdec_partition_l2,setup_slack_ns,0.027512
wdec_partition_l2,synth_cells,33797
wdec_partition_l2,timed_endpoints,42406
wdec_partition_l2,wire_length_um,289149
