source flow/load.tcl
source flow/scenes.tcl
read_tree_constraints
set folder [file dirname $::env(FLOW_OUT)]

# fill every row around the taps
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# final database, DEF and netlist, written before extraction
write_db $::env(FLOW_OUT)
write_def $folder/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $folder/final.v

# extracted parasitics, for the partition's views and the reports below
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $folder/final.spef
read_spef $folder/final.spef

report_design_area
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "scene $scene: setup [format %.1f [worst_slack -max -scene $scene]] ps, total [format %.1f [total_negative_slack -max -scene $scene]] ps, hold [format %.1f [worst_slack -min -scene $scene]] ps"
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
