# hold is judged at the fast corner as well, so each mode gets a second scene there
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner [lindex $timing_modes 0] [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner [lindex $timing_modes 0] [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib] 0]
}
if {[llength $block_libs] && [info exists ::env(FLOW_PARTITION_LIB_FAST)]} {
    read_liberty -corner [lindex $timing_modes 0] $::env(FLOW_PARTITION_LIB_FAST)
}

# the table macro has one view, shared by both corners
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries || [string match fakeram* $name]} {
        lappend fast_libraries $name
    }
}
foreach mode $timing_modes {
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}

# constraints again once the tree stands, so that port delays count from its mean arrival
proc read_tree_constraints {} {
    global level timing_modes
    set ::clock_tree_built 1
    foreach mode $timing_modes {
        read_sdc -mode $mode constraints/$level.$mode.sdc
    }
}

# The test mode is held constant in every mode and the scan enable in func and bist, so the
# timer gives their trees no slew there and repair can leave them weak, while sign-off still
# checks their limits.
# Repair them with both ports left free, then read the constraints again.
proc repair_test_trees {} {
    global timing_modes
    foreach mode $timing_modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design
    read_tree_constraints
}
