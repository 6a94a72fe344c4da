proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# worst setup and hold of each port group of the top, of each pin group of the partitions and of
# the whole design, one line a group and check, written as a table for the comparison
proc report_groups {table paths} {
    set partition_groups {
        part_scan_in {scan_in[*]}
        part_scan_out {scan_out[*]}
        part_trunk_in {bist_en in_valid in_header in_data[*] bist_valid bist_write bist_addr[*] bist_data bist_compare bist_expect}
        part_trunk_out {in_credit hdr_ready stat_fail[*] stat_idle stat_error[*]}
        part_east_in {out_ready}
        part_east_out {out_valid out_data[*]}
        part_rst_n {rst_n}
    }
    set filters [list \
        west_in [list -from [get_ports {west_in_valid west_in_dest[*] west_in_data[*] west_st_ready}]] \
        west_out [list -to [get_ports {west_in_ready west_st_valid west_st_data[*]}]] \
        east_in [list -from [get_ports {east_ready[*]}]] \
        east_out [list -to [get_ports {east_valid[*] east_data[*]}]] \
        test_in [list -from [get_ports {scan_in[*] scan_en test_mode}]] \
        test_out [list -to [get_ports {scan_out[*]}]] \
        rst_n [list -from [get_ports rst_n]]]
    foreach {group names} $partition_groups {
        set pins {}
        foreach name $names {
            lappend pins {*}[get_pins u_part*/$name]
        }
        lappend filters $group [list -through $pins]
    }
    lappend filters all {}

    # the register whose clock arrival the port budgets count from, nearest the mean of those in view
    set reference [lindex [at_mean_arrival clk] end]
    set lines [list [join [list reference [get_full_name $reference] \
        [format %.1f [get_property $reference arrival_min_rise]] [format %.1f [get_property $reference arrival_max_rise]]] \t]]
    file delete $paths
    foreach {group filter} $filters {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                lappend lines [join [list $group $check none] \t]
                continue
            }
            set end [lindex $ends 0]
            lappend lines [join [list $group $check [format %.1f [get_property $end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
            report_checks -path_delay $side {*}$filter -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths
        }
    }
    set handle [open $table w]
    puts $handle [join $lines \n]
    close $handle
}

# sourced at the end of a flat timing session
if {[info exists ::env(FLAT_SESSION)] && [info exists ::env(VIEWS_TABLE)]} {
    report_groups $::env(VIEWS_TABLE) $::env(VIEWS_PATHS)
    return
}

source [file join [file dirname [info script]] levels.tcl]
set out [setting VIEWS_OUT build/own/shift_views]
set kit [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set corners [setting VIEWS_CORNERS {SS FF}]
set part_views [setting VIEWS_PART_DIR build/$part]
set signoff_out [setting VIEWS_SIGNOFF build/signoff]
set top_netlist build/$top/final.v
set top_spef build/$top/final.spef
set part_netlist build/$part/final.v
set part_spef build/$part/final.spef
set view_names {SS slow TT typical FF fast}
file mkdir $out

# the top over the partition's shift view at one corner
if {[info exists ::env(VIEWS_SESSION)]} {
    set corner $::env(VIEWS_SESSION)
    set view $part_views/final_shift_[dict get $view_names $corner].lib
    suppress_message STA 1212

    # the same copy of the sequential cells as the views and flat timing read, whose clock gates
    # pass the rising edge with SE held at 1
    file mkdir $out/liberty
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        set source [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
        set handle [open $source]
        set text [read $handle]
        close $handle
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
            puts "no clock gate condition found in [file tail $source]"
            exit 1
        }
        set copy $out/liberty/[file tail $source]
        set handle [open $copy.new w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $copy.new $copy
        read_liberty $copy
    }
    read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
    read_liberty $view

    read_verilog $top_netlist
    link_design $top
    read_spef $top_spef

    # constraints and derates as in flat timing
    set ::clock_tree_built 1
    read_sdc constraints/$top.shift.sdc
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $top_spef

    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        puts "no annotation report"
        exit 1
    }
    puts "parasitics: $count drivers without parasitics"
    report_groups $out/views.$corner.tsv $out/views.$corner.paths.rpt
    exit 0
}

# inputs of every session
set signoff_files {}
foreach level [list $top $part] {
    foreach corner $corners {
        dict set signoff_files $level $corner $signoff_out/$level/parasitics/$corner.spef
    }
    dict set signoff_files $level netlist $signoff_out/$level/layout/final.v
}
set inputs [list $top_netlist $top_spef $part_netlist $part_spef constraints/$top.shift.sdc]
foreach corner $corners {
    if {![dict exists $view_names $corner]} {
        puts "FAIL inputs: corner $corner is none of [dict keys $view_names]"
        exit 1
    }
    lappend inputs $part_views/final_shift_[dict get $view_names $corner].lib
}
dict for {level files} $signoff_files {
    lappend inputs {*}[dict values $files]
}
set missing {}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "FAIL inputs: missing or empty [join $missing {, }]"
    exit 1
}

# one session a corner for each timing: through the views, flat with the parasitics that the
# views were written from, and flat as the sign-off flat timing reads it
set timings {views flat signoff}
set failed 0
set results {}
set references {}
foreach corner $corners {
    foreach timing $timings {
        set table $out/$timing.$corner.tsv
        set log $out/$timing.$corner.log
        file delete $table
        set started [clock seconds]
        if {$timing eq "views"} {
            set ::env(VIEWS_SESSION) $corner
            catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $log 2>@1}
            unset ::env(VIEWS_SESSION)
        } else {
            if {$timing eq "flat"} {
                set session [list shift $corner $top_netlist $top_spef $part_netlist $part_spef]
            } else {
                set session [list shift $corner \
                    [dict get $signoff_files $top netlist] [dict get $signoff_files $top $corner] \
                    [dict get $signoff_files $part netlist] [dict get $signoff_files $part $corner]]
            }
            set ::env(FLAT_SESSION) $session
            set ::env(FLAT_OUT) $out/$timing
            set ::env(FLAT_REPORT_TCL) [info script]
            set ::env(VIEWS_TABLE) $table
            set ::env(VIEWS_PATHS) $out/$timing.$corner.paths.rpt
            catch {exec [info nameofexecutable] -no_init -no_splash -exit scripts/flat_timing.tcl > $log 2>@1}
            foreach name {FLAT_SESSION FLAT_OUT FLAT_REPORT_TCL VIEWS_TABLE VIEWS_PATHS} {
                unset ::env($name)
            }
            # the flat session's own verdicts, of which only the parasitics bear on the comparison
            set handle [open $log]
            foreach line [split [read $handle] \n] {
                if {[regexp {^(pass|FAIL) (\S+)/} $line -> verdict item]} {
                    puts "$timing/$corner: $line"
                    if {$verdict eq "FAIL" && $item eq "parasitics"} {
                        incr failed
                    }
                }
            }
            close $handle
        }
        puts "$timing/$corner: [expr {[clock seconds] - $started}] s, log $log"

        if {![file exists $table]} {
            puts "FAIL $timing/$corner: no group table, see $log"
            incr failed
            continue
        }
        set handle [open $table]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set parsed 0
        foreach line $lines {
            set fields [split $line \t]
            lassign $fields group check slack
            if {$group eq "reference" && [llength $fields] == 4} {
                dict set references $timing $corner [lrange $fields 1 end]
                incr parsed
            } elseif {[llength $fields] == 3 && $slack eq "none"} {
                dict set results $group $check $corner $timing none
                incr parsed
            } elseif {[llength $fields] == 5 && [string is double -strict $slack]} {
                dict set results $group $check $corner $timing $slack
                incr parsed
            } else {
                puts "FAIL $timing/$corner: unparsed line in $table: $line"
                incr failed
            }
        }
        if {$parsed == 0 || ![dict exists $references $timing $corner]} {
            puts "FAIL $timing/$corner: no reference register or no group in $table"
            incr failed
        }
    }
}

# views against each flat timing, in ps
set rows [list [format "%-15s %-6s %-6s %9s %9s %11s %9s %14s" group check corner views flat views-flat signoff views-signoff]]
dict for {group checks} $results {
    dict for {check found} $checks {
        foreach corner $corners {
            set slacks {}
            foreach timing $timings {
                set slack none
                if {[dict exists $found $corner $timing]} {
                    set slack [dict get $found $corner $timing]
                }
                lappend slacks $slack
            }
            lassign $slacks views flat signoff
            if {"none" in $slacks} {
                puts "FAIL $group/$check/$corner: a timing found no path (views $views, flat $flat, signoff $signoff)"
                incr failed
                continue
            }
            lappend rows [format "%-15s %-6s %-6s %9.1f %9.1f %11.1f %9.1f %14.1f" $group $check $corner \
                $views $flat [expr {$views - $flat}] $signoff [expr {$views - $signoff}]]
        }
    }
}
lappend rows "" "port budgets count from the clock arrival, early and late in ps, at"
dict for {timing by_corner} $references {
    dict for {corner reference} $by_corner {
        lappend rows [format "%-8s %-3s %7.1f %7.1f  %s" $timing $corner {*}[lrange $reference 1 2] [lindex $reference 0]]
    }
}
set report $out/shift_views.txt
set handle [open $report w]
puts $handle "shift slack of the top through the partition's shift views against flat timing, ps"
puts $handle "flat: $top_netlist, $part_netlist with $top_spef, $part_spef"
puts $handle "signoff: netlists and parasitics of $signoff_out"
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
puts "written to $report"
if {$failed} {
    puts "FAIL shift_views: $failed inputs, tables or groups failed"
    exit 1
}
puts "pass shift_views: [dict size $results] groups at [join $corners {, }] through the views and flat"
exit 0
