source [file join [file dirname [info script]] levels.tcl]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : {func bist shift}}]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {SS FF}}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own/flat_timing"}]
set signoff_out [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
file mkdir $out

# own extraction of one level from its final DEF
if {[info exists ::env(FLAT_EXTRACT)]} {
    lassign $::env(FLAT_EXTRACT) def_file spef_file lef_file
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_256x32.lef
    if {$lef_file ne ""} {
        read_lef $lef_file
    }
    read_def $def_file
    # the technology LEF has no via resistance, so the cuts take the kit's RC values (ohms a cut)
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef_file
    exit 0
}

# with no session named, time every mode and corner, each in a session of its own
if {![info exists ::env(FLAT_SESSION)]} {
    set passed 0
    set failed 0
    set sources {}
    foreach level [list $top $part] {
        set netlist $signoff_out/$level/layout/final.v
        set spefs [lmap corner $corners {set spef $signoff_out/$level/parasitics/$corner.spef}]
        if {[file exists $netlist] && [lsearch [lmap spef $spefs {file exists $spef}] 0] < 0} {
            puts "$level: sign-off's netlist and parasitics from $signoff_out/$level"
        } else {
            set netlist build/$level/final.v
            set def_file build/$level/final.def
            set spef $out/$level.spef
            set spefs [lmap corner $corners {set spef}]
            set lef_file [expr {$level eq $top ? "build/$part/final.lef" : ""}]
            puts "$level: the flow's netlist, with parasitics extracted here from $def_file"
            set missing {}
            foreach file [concat $netlist $def_file $lef_file] {
                if {![file exists $file]} {
                    lappend missing $file
                }
            }
            if {[llength $missing]} {
                puts "FAIL inputs/$level: missing $missing"
                incr failed
                continue
            }
            if {![file exists $spef] || [file mtime $spef] < [file mtime $def_file]} {
                set ::env(FLAT_EXTRACT) [list $def_file $spef $lef_file]
                set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $out/$level.extract.log 2>@1}]
                unset ::env(FLAT_EXTRACT)
                if {$status || ![file exists $spef]} {
                    puts "FAIL extract/$level: no parasitics, see $out/$level.extract.log"
                    file delete $spef
                    incr failed
                    continue
                }
            }
        }
        if {$level eq $part && [info exists ::env(FLAT_PART_NETLIST)]} {
            set netlist $::env(FLAT_PART_NETLIST)
            puts "$level: netlist replaced by $netlist"
        }
        dict set sources $level netlist $netlist
        foreach corner $corners spef $spefs {
            dict set sources $level $corner $spef
        }
    }
    if {$failed} {
        puts "$passed passed, $failed failed"
        exit 1
    }

    foreach corner $corners {
        foreach mode $modes {
            set ::env(FLAT_SESSION) [list $mode $corner \
                [dict get $sources $top netlist] [dict get $sources $top $corner] \
                [dict get $sources $part netlist] [dict get $sources $part $corner]]
            set log $out/$mode.$corner.log
            catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $log 2>@1}
            set handle [open $log]
            set results [lsearch -all -inline -regexp [split [read $handle] \n] {^(pass|FAIL) }]
            close $handle
            foreach line $results {
                puts $line
                if {[string match pass* $line]} {
                    incr passed
                } else {
                    incr failed
                }
            }
            if {[llength $results] != 3} {
                puts "FAIL session/$mode/$corner: parasitics, setup and hold were not all reported, see $log"
                incr failed
            }
        }
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# one mode at one corner
lassign $::env(FLAT_SESSION) mode corner top_netlist top_spef part_netlist part_spef
foreach file [list $top_netlist $top_spef $part_netlist $part_spef] {
    if {![file exists $file]} {
        puts "FAIL inputs/$mode/$corner: missing $file"
        exit 1
    }
}
suppress_message STA 1212

# the kit's clock gate passes no rising edge in the timer once ENA or SE is held at 1, which would
# leave every gated register untimed in shift mode, so its sequential library is read without that condition
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    set source [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
    set handle [open $source]
    set text [read $handle]
    close $handle
    set changed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$changed == 0} {
        puts "FAIL liberty/$mode/$corner: no clock gate condition found in [file tail $source]"
        exit 1
    }
    set copy $out/liberty/[file tail $source]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top

# parasitics of the top, then the partition's once for each instance
proc read_parasitics {file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    if {$divider eq "/"} {
        read_spef {*}$args $file
        return
    }
    # a layout written flat may keep slashes in its names, and its parasitics then name another divider
    if {[info commands sta::set_path_divider] eq ""} {
        error "[file tail $file] divides names by '$divider', which this timer cannot take"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
read_parasitics $top_spef
for {set p 0} {$p < $partitions} {incr p} {
    read_parasitics $part_spef -path u_part$p
}

# the top's constraints, read once the tree is built so that port delays count from its mean arrival
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
# the top's constraints reach no table macro, so the partition's doubled derate for their typical-only view is set here
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# port loads set by the constraints reach the timer only once the parasitics are read again
read_parasitics $top_spef

# every driver with a load annotated, the partition's in each instance
set failed 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL parasitics/$mode/$corner: no annotation report"
    exit 1
}
set loaded {}
foreach name [regexp -all -inline -line {^\s+\S+$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend loaded [string trim $name]
    }
}
set text "$count drivers without parasitics, [llength $loaded] of them with a load[expr {[llength $loaded] ? ": [lrange $loaded 0 2]" : ""}]; $partial in part"
if {[llength $loaded] == 0 && $partial == 0} {
    puts "pass parasitics/$mode/$corner: $text"
} else {
    puts "FAIL parasitics/$mode/$corner: $text"
    incr failed
}

# setup and hold
report_checks -path_delay max -group_path_count 20 -format end > $out/$mode.$corner.setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/$mode.$corner.hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $out/$mode.$corner.hold.rpt
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
        puts "FAIL $check/$mode/$corner: no timed path"
        incr failed
        continue
    }
    set slack [get_property $path slack]
    set tns [total_negative_slack -$side]
    set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    set text "worst [format %.1f $slack] ps, total [format %.1f $tns] ps, $where"
    if {$slack >= 0} {
        puts "pass $check/$mode/$corner: $text"
    } else {
        puts "FAIL $check/$mode/$corner: $text"
        incr failed
    }
}

# a further report of the caller's, from this session
if {[info exists ::env(FLAT_REPORT_TCL)]} {
    source $::env(FLAT_REPORT_TCL)
}
exit [expr {$failed > 0}]
