source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

macro_margins 1

# electrical repair, legal placement, then setup repair at ideal clocks
hook repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

macro_margins 0
estimate_parasitics -placement
report_design_area
foreach mode $timing_modes {
    puts "mode $mode: worst slack [format %.2f [worst_slack -max -scene $mode]], total negative slack [format %.2f [total_negative_slack -max -scene $mode]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
