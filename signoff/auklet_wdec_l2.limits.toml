# Auklet-WDEC top level with two-lane partitions, from the requirements

kind = "block"
kit = "asap7"
cells = 50000                      # top's own logic, estimated at 25,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail in all, 2% of it at the top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "west_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "east_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_weights_per_lane_cycle"
min = 2.5

[[goal]]
figure = "bench_west_east_cycles"
max = 17

[[goal]]
figure = "bench_table_ready_cycles"
max = 300

[[goal]]
figure = "bench_bist_cycles"
max = 3200


# outline frozen with the derivative's RTL: 291.654 x 364.500 um, from 64% starting utilization in the partitions
[[goal]]
figure = "die_area_um2"
max = 106308
