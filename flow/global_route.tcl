source flow/load.tcl
source flow/scenes.tcl
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set stage [file rootname $::env(FLOW_OUT)]

# global route, stopping on any overflow
hook global_route
global_route -congestion_report_file $stage.congestion.rpt -congestion_iterations 100

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $stage.congestion.rpt
check_placement

# judged here, before the detailed route is paid for
estimate_parasitics -global_routing
report_design_area
set worst_setup 1e9
set worst_hold 1e9
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts "scene $scene: setup [format %.1f $setup], hold [format %.1f $hold]"
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(FLOW_OUT)

# a layout that misses by more than the detailed route gives back is not routed further
set setup_floor -50
if {$worst_setup < $setup_floor || $worst_hold < 0} {
    puts "global route: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps, not routed further"
    exit 1
}
