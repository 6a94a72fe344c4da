# Auklet-WDEC two-lane partition, from the requirements

kind = "block"
kit = "asap7"
cells = 50000                      # estimated at 25,000 with two lanes

[limits]
ir_drop_pct = 1.0                  # 3% per rail in all, 1% of it inside a partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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


# outline frozen with the derivative's RTL: 229.392 x 43.200 um, at 64% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9910
