set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(FLOW_VIEW_SPEF)

# one corner a session, so the model carries this corner's clock-to-output alone
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(FLOW_VIEW_LIB)
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
}
report_clock_latency
