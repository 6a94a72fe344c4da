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
