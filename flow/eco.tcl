source flow/load.tcl
source flow/scenes.tcl
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set stage [file rootname $::env(FLOW_OUT)]

proc report_slack {label} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        puts "$label $scene: setup [format %.1f [worst_slack -max -scene $scene]] ps, total [format %.1f [total_negative_slack -max -scene $scene]] ps, hold [format %.1f [worst_slack -min -scene $scene]] ps"
    }
}

# parasitics from the last sign-off run where one is named, else extracted here
# Sign-off extracts each corner apart. Its files are matched to the scenes by corner name,
# and a scene without a file of its own takes this stage's extraction.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage.spef
read_spef $stage.spef
if {[info exists ::env(FLOW_ECO_SPEF_DIR)] && [file isdirectory $::env(FLOW_ECO_SPEF_DIR)]} {
    foreach file [glob -nocomplain $::env(FLOW_ECO_SPEF_DIR)/*.spef] {
        set name [file rootname [file tail $file]]
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            set fast [string match *_fast $scene]
            if {($fast && [string match -nocase *FF* $name]) || (!$fast && [string match -nocase *SS* $name])} {
                puts "scene $scene: parasitics from $file"
                read_spef -corner $scene $file
            }
        }
    }
}
report_slack before

# repair on the routed wires, then route what changed
hook eco
global_route -start_incremental
repair_design
repair_test_trees
macro_margins 1
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement
macro_margins 0
global_route -end_incremental

hook detail_route
detailed_route -output_drc $stage.drc.rpt -verbose 1
hook post_route

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage.spef
read_spef $stage.spef
report_slack after
report_design_area

write_db $::env(FLOW_OUT)
