include = "signoff/auklet_wdec.limits.toml"
design = "designs/auklet_wdec.json"
patience = 3

[vars]
out = "build/auklet_wdec"
part = "build/wdec_partition"

[files]
synth = "$out/synth.v"
def = "$out/final.def"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/auklet_wdec.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/auklet_wdec.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/auklet_wdec.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "wdec_partition"
lef = "$part/wdec_partition.lef"
gds = "$part/final.gds"
lib = { slow = "$part/wdec_partition_slow.lib", typical = "$part/wdec_partition_typical.lib", fast = "$part/wdec_partition_fast.lib" }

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, and the tester drives rst_n as a timed input with the 2 ns north budget"

# bump array: one bump for each rail where its M8 and M9 straps cross, 43.2 um apart
[power.sources]
VDD = [
    ["M9", 44.280, 44.280], ["M9", 44.280, 87.480], ["M9", 44.280, 130.680], ["M9", 44.280, 173.880], ["M9", 44.280, 217.080], ["M9", 44.280, 260.280], ["M9", 44.280, 303.480], ["M9", 44.280, 346.680], ["M9", 44.280, 389.880], ["M9", 44.280, 433.080],
    ["M9", 87.480, 44.280], ["M9", 87.480, 87.480], ["M9", 87.480, 130.680], ["M9", 87.480, 173.880], ["M9", 87.480, 217.080], ["M9", 87.480, 260.280], ["M9", 87.480, 303.480], ["M9", 87.480, 346.680], ["M9", 87.480, 389.880], ["M9", 87.480, 433.080],
    ["M9", 130.680, 44.280], ["M9", 130.680, 87.480], ["M9", 130.680, 130.680], ["M9", 130.680, 173.880], ["M9", 130.680, 217.080], ["M9", 130.680, 260.280], ["M9", 130.680, 303.480], ["M9", 130.680, 346.680], ["M9", 130.680, 389.880], ["M9", 130.680, 433.080],
    ["M9", 173.880, 44.280], ["M9", 173.880, 87.480], ["M9", 173.880, 130.680], ["M9", 173.880, 173.880], ["M9", 173.880, 217.080], ["M9", 173.880, 260.280], ["M9", 173.880, 303.480], ["M9", 173.880, 346.680], ["M9", 173.880, 389.880], ["M9", 173.880, 433.080],
    ["M9", 217.080, 44.280], ["M9", 217.080, 87.480], ["M9", 217.080, 130.680], ["M9", 217.080, 173.880], ["M9", 217.080, 217.080], ["M9", 217.080, 260.280], ["M9", 217.080, 303.480], ["M9", 217.080, 346.680], ["M9", 217.080, 389.880], ["M9", 217.080, 433.080],
    ["M9", 260.280, 44.280], ["M9", 260.280, 87.480], ["M9", 260.280, 130.680], ["M9", 260.280, 173.880], ["M9", 260.280, 217.080], ["M9", 260.280, 260.280], ["M9", 260.280, 303.480], ["M9", 260.280, 346.680], ["M9", 260.280, 389.880], ["M9", 260.280, 433.080],
    ["M9", 303.480, 44.280], ["M9", 303.480, 87.480], ["M9", 303.480, 130.680], ["M9", 303.480, 173.880], ["M9", 303.480, 217.080], ["M9", 303.480, 260.280], ["M9", 303.480, 303.480], ["M9", 303.480, 346.680], ["M9", 303.480, 389.880], ["M9", 303.480, 433.080],
    ["M9", 346.680, 44.280], ["M9", 346.680, 87.480], ["M9", 346.680, 130.680], ["M9", 346.680, 173.880], ["M9", 346.680, 217.080], ["M9", 346.680, 260.280], ["M9", 346.680, 303.480], ["M9", 346.680, 346.680], ["M9", 346.680, 389.880], ["M9", 346.680, 433.080],
]
VSS = [
    ["M9", 22.680, 22.680], ["M9", 22.680, 65.880], ["M9", 22.680, 109.080], ["M9", 22.680, 152.280], ["M9", 22.680, 195.480], ["M9", 22.680, 238.680], ["M9", 22.680, 281.880], ["M9", 22.680, 325.080], ["M9", 22.680, 368.280], ["M9", 22.680, 411.480], ["M9", 22.680, 454.680],
    ["M9", 65.880, 22.680], ["M9", 65.880, 65.880], ["M9", 65.880, 109.080], ["M9", 65.880, 152.280], ["M9", 65.880, 195.480], ["M9", 65.880, 238.680], ["M9", 65.880, 281.880], ["M9", 65.880, 325.080], ["M9", 65.880, 368.280], ["M9", 65.880, 411.480], ["M9", 65.880, 454.680],
    ["M9", 109.080, 22.680], ["M9", 109.080, 65.880], ["M9", 109.080, 109.080], ["M9", 109.080, 152.280], ["M9", 109.080, 195.480], ["M9", 109.080, 238.680], ["M9", 109.080, 281.880], ["M9", 109.080, 325.080], ["M9", 109.080, 368.280], ["M9", 109.080, 411.480], ["M9", 109.080, 454.680],
    ["M9", 152.280, 22.680], ["M9", 152.280, 65.880], ["M9", 152.280, 109.080], ["M9", 152.280, 152.280], ["M9", 152.280, 195.480], ["M9", 152.280, 238.680], ["M9", 152.280, 281.880], ["M9", 152.280, 325.080], ["M9", 152.280, 368.280], ["M9", 152.280, 411.480], ["M9", 152.280, 454.680],
    ["M9", 195.480, 22.680], ["M9", 195.480, 65.880], ["M9", 195.480, 109.080], ["M9", 195.480, 152.280], ["M9", 195.480, 195.480], ["M9", 195.480, 238.680], ["M9", 195.480, 281.880], ["M9", 195.480, 325.080], ["M9", 195.480, 368.280], ["M9", 195.480, 411.480], ["M9", 195.480, 454.680],
    ["M9", 238.680, 22.680], ["M9", 238.680, 65.880], ["M9", 238.680, 109.080], ["M9", 238.680, 152.280], ["M9", 238.680, 195.480], ["M9", 238.680, 238.680], ["M9", 238.680, 281.880], ["M9", 238.680, 325.080], ["M9", 238.680, 368.280], ["M9", 238.680, 411.480], ["M9", 238.680, 454.680],
    ["M9", 281.880, 22.680], ["M9", 281.880, 65.880], ["M9", 281.880, 109.080], ["M9", 281.880, 152.280], ["M9", 281.880, 195.480], ["M9", 281.880, 238.680], ["M9", 281.880, 281.880], ["M9", 281.880, 325.080], ["M9", 281.880, 368.280], ["M9", 281.880, 411.480], ["M9", 281.880, 454.680],
    ["M9", 325.080, 22.680], ["M9", 325.080, 65.880], ["M9", 325.080, 109.080], ["M9", 325.080, 152.280], ["M9", 325.080, 195.480], ["M9", 325.080, 238.680], ["M9", 325.080, 281.880], ["M9", 325.080, 325.080], ["M9", 325.080, 368.280], ["M9", 325.080, 411.480], ["M9", 325.080, 454.680],
    ["M9", 368.280, 22.680], ["M9", 368.280, 65.880], ["M9", 368.280, 109.080], ["M9", 368.280, 152.280], ["M9", 368.280, 195.480], ["M9", 368.280, 238.680], ["M9", 368.280, 281.880], ["M9", 368.280, 325.080], ["M9", 368.280, 368.280], ["M9", 368.280, 411.480], ["M9", 368.280, 454.680],
]

[[coverage.exclude]]
module = "wdec_bist_seq"
text = ["default: begin"]
reason = "the sequencer's state register only ever holds its named codes, so no input reaches the recovery arm for an unused code"

[[coverage.exclude]]
module = "wdec_part_bist"
text = ["compare_now & mismatch"]
reason = "a fail flag is set only when a macro returns data other than it was written, which a fault-free macro model never does and no port can cause"
