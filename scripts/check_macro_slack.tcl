# paths into and out of the table macros at the slow corner, functional mode
source [file join [file dirname [info script]] levels.tcl]
set level $part
set margin_ps 90.0
set kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# sign-off's netlist and parasitics after a whole run, else the flow's final netlist and its extraction
set signoff_out [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "build/signoff/$level"}]
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
    set spef $::env(CHECK_SPEF)
} elseif {[file exists $signoff_out/layout/final.v] && [file exists $signoff_out/parasitics/SS.spef]} {
    set netlist $signoff_out/layout/final.v
    set spef $signoff_out/parasitics/SS.spef
} else {
    set netlist build/$level/final.v
    set spef build/$level/final.spef
}
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        puts "FAIL inputs: missing $file"
        puts "0 passed, 1 failed"
        exit 1
    }
}

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_verilog $netlist
link_design $level
read_spef $spef

# port delays count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set macros [get_cells -filter "ref_name == fakeram7_256x32" *]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "$level: [llength $macros] table macros, [file tail $netlist] with [file tail $spef]"
if {[llength $macros] == 0} {
    puts "FAIL macros: no table macro in $netlist"
    puts "0 passed, 1 failed"
    exit 1
}

# each search frees the paths of the one before, so a path is read before the next search
set passed 0
set failed 0
foreach {name way pins} [list macro_to_register -from $macros register_to_macro -to $inputs] {
    set path [lindex [find_timing_paths $way $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
        puts "FAIL $name: no path found"
        incr failed
        continue
    }
    set slack [get_property $path slack]
    set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    if {$slack >= $margin_ps} {
        puts "pass $name: worst slack [format %.1f $slack] ps from $where, at least $margin_ps ps"
        incr passed
    } else {
        puts "FAIL $name: worst slack [format %.1f $slack] ps from $where, at least $margin_ps ps"
        incr failed
    }
}
report_checks -path_delay max -from $macros -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to $inputs -fields {slew cap fanout} -digits 1
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
