# Auklet-WDEC partition, from the requirements

kind = "block"
kit = "asap7"
cells = 74000                      # estimated at 37,000 with four lanes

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

# outline frozen with the RTL: 293.328 x 50.760 um, at 64% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14890
