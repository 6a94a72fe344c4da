source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(FLOW_VIEW_LIB)
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
}
