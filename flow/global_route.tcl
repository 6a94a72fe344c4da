source flow/load.tcl
source flow/scenes.tcl
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set stage [file rootname $::env(FLOW_OUT)]

# global route and repair in rounds, stopping on any overflow
# Each round routes every net afresh, because repair on an incremental route saw the new
# and resized cells' nets by placement alone and missed again once they were routed.
hook global_route
macro_margins 1
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    global_route -congestion_report_file $stage.congestion.rpt -congestion_iterations 100
    estimate_parasitics -global_routing
    set setup [worst_slack -max -scene [lindex $timing_modes 0]]
    puts "global route round $round: setup [format %.1f $setup] ps"
    if {$setup >= 0 && $round > 1} break
    repair_design
    repair_timing -setup
    detailed_placement
}

# hold once, on the last routes, since every hold buffer costs room at the macro walls
repair_timing -hold -hold_margin 5
detailed_placement
global_route -congestion_report_file $stage.congestion.rpt -congestion_iterations 100
check_placement

macro_margins 0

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
# Setup has come out 35 to 60 ps better on the extracted layout than on the global routes.
set setup_floor -75
if {$worst_setup < $setup_floor || $worst_hold < 0} {
    puts "global route: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps, not routed further"
    exit 1
}
