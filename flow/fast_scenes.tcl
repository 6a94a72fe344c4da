# hold is judged at the fast corner as well, so each mode gets a second scene there
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib] 0]
}
if {[info exists ::env(FLOW_PARTITION_LIB_FAST)]} {
    read_liberty $::env(FLOW_PARTITION_LIB_FAST)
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
