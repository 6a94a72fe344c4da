#!/usr/bin/env -S openroad -no_init -no_splash -exit

# paths into and out of the table macros at the slow corner, functional mode
set level wdec_partition
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/signoff/$level"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/3_3_place.def"}]
set margin_ps 90.0
set kit $::env(FLOW_HOME)/platforms/asap7

foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# the signed-off layout with its extracted parasitics, else the placed one with estimates
set spef [lindex [lsort [glob -nocomplain $out/parasitics/*SS*.spef]] 0]
if {$spef ne "" && [file exists $out/layout/final.v]} {
    read_verilog $out/layout/final.v
    link_design $level
    set source "[file tail $spef], extracted"
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_256x32.lef
    read_def $def_file
    set source "[file tail $def_file], estimated from placement"
}

# port delays count from the mean clock arrival once the tree is built, so the constraints are read again then
set sdc_mode func
set ::clock_tree_built 0
read_sdc constraints/wdec_partition.func.sdc
if {$spef ne "" && [file exists $out/layout/final.v]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/wdec_partition.func.sdc
    set_propagated_clock [all_clocks]
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
# each search frees the paths of the one before, so a path is read before the next search
set failed 0
foreach {name way pins} [list macro_to_register -from $macros register_to_macro -to $inputs] {
    set path [lindex [find_timing_paths $way $pins -path_delay max] 0]
    if {$path eq ""} {
        puts "FAIL $name: no path found"
        incr failed
        continue
    }
    set slack [get_property $path slack]
    set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    if {$slack >= $margin_ps} {
        puts "pass $name: worst slack [format %.1f $slack] ps from $where, at least $margin_ps ps ($source)"
    } else {
        puts "FAIL $name: worst slack [format %.1f $slack] ps from $where, at least $margin_ps ps ($source)"
        incr failed
    }
}
puts "[expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
