include = "signoff/wdec_partition_l2.limits.toml"
design = "designs/wdec_partition_l2.json"

[vars]
out = "build/wdec_partition_l2"

[files]
synth = "$out/synth.v"
def = "$out/final.def"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdec_partition_l2.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wdec_partition_l2.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_partition_l2.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = "tb/fakeram7_256x32.sv"

# port budgets, shared with the top
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL ties scan_out low"
