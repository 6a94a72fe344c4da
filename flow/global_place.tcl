source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
macro_margins 1
hook global_place
global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(FLOW_OUT)
