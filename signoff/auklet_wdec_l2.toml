include = ["signoff/auklet_wdec_l2.limits.toml", "signoff/auklet_wdec_l2.bumps.toml"]
design = "designs/auklet_wdec_l2.json"
patience = 3

[vars]
out = "build/auklet_wdec_l2"
part = "build/wdec_partition_l2"

[files]
synth = "$out/synth.v"
def = "$out/final.def"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/auklet_wdec_l2.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/auklet_wdec_l2.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/auklet_wdec_l2.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = "tb/fakeram7_256x32.sv"

[[macro]]
name = "wdec_partition_l2"
lef = "$part/final.lef"
gds = "$part/final.gds"
lib = { slow = "$part/final_slow.lib", typical = "$part/final_typical.lib", fast = "$part/final_fast.lib" }

# scan ports outside shift, where scan_en holds the chains still
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location after global placement; chains 8 to 47 pass through to the partitions"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
stages = 2
reason = "rst_n is asserted asynchronously from outside and enters a two-stage synchronizer in wdec_reset"

# scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "bist"]
reason = "scan_en is 0 in func and bist, so no flop selects its scan input and the tester holds scan_in still; only shift times these ports"

[[coverage.exclude]]
module = "wdec_bist_seq"
text = ["default: begin"]
reason = "the sequencer's state register only ever holds its named codes, so no input reaches the recovery arm for an unused code"
