source flow/load.tcl
source flow/scenes.tcl
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set stage [file rootname $::env(FLOW_OUT)]

# detailed route
hook detail_route
detailed_route -output_drc $stage.drc.rpt -verbose 1
hook post_route

write_db $::env(FLOW_OUT)

# a route with markers left is no base for the ECO's extraction
if {[info exists ::route_violations] && $::route_violations > 0} {
    puts "detailed route: $::route_violations violations left"
    exit 1
}
