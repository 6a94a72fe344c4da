proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
source [file join [file dirname [info script]] levels.tcl]
set out [setting IR_OUT build/own/ir_bist]
set kit [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set macro_mw [setting IR_MACRO_MW 1.5]
file mkdir $out

# with no level named, the partition first, since the top draws its power at each instance
if {![info exists ::env(IR_LEVEL)]} {
    set passed 0
    set failed 0
    file delete $out/$part.power
    foreach level [list $part $top] {
        set ::env(IR_LEVEL) $level
        set log $out/$level.log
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
            puts "FAIL session/$level: power and both rails were not all reported, see $log"
            incr failed
        }
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

set level $::env(IR_LEVEL)
set def_file [setting IR_DEF build/$level/final.def]
set spef [setting IR_SPEF build/$level/final.spef]
set partition_lef [setting IR_PARTITION_LEF build/$part/final.lef]
set partition_lib [setting IR_PARTITION_LIB build/$part/final_typical.lib]
set limits_file [setting IR_LIMITS signoff/$level.limits.toml]
set config_file [setting IR_CONFIG signoff/$level.bumps.toml]
set inputs [list $def_file $spef $limits_file]
if {$level eq $top} {
    lappend inputs $partition_lef $partition_lib $config_file $out/$part.power
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL inputs/$level: missing $file"
        exit 1
    }
}

# limit of the level's share of the drop
set handle [open $limits_file]
set text [read $handle]
close $handle
if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $text -> limit_pct]} {
    puts "FAIL inputs/$level: no ir_drop_pct in $limits_file"
    exit 1
}

# typical corner, as for the sign-off power figure
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
set handle [open [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]]
regexp {voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)} [read $handle] -> supply
close $handle
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
if {$level eq $top} {
    read_liberty $partition_lib
    read_lef $partition_lef
}
read_def $def_file
read_spef $spef
set block [ord::get_db_block]

# the kit gives M8 and M9 no resistance, so they take M7's 0.4 ohm a square as sign-off does
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.4e-1

# BIST mode clock, every other net switching at the default rate
set ::clock_tree_built 1
read_sdc constraints/$level.bist.sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity 0.1 -duty 0.5

# cell power from Liberty; each macro, accessed every cycle, draws its stated power in place of its Liberty figure
set macros [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]
set blocks [get_cells -quiet -filter "ref_name == $part" *]
proc total_watts {args} {
    report_power {*}$args > $::out/power.rpt
    set handle [open $::out/power.rpt]
    set report [read $handle]
    close $handle
    if {[regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> watts]} {
        return $watts
    }
    # a report of named instances has a row each and no total
    set watts 0.0
    set rows 0
    foreach {- each} [regexp -all -inline -line {^\s*\S+\s+\S+\s+\S+\s+(\d\S*)\s+\S+$} $report] {
        set watts [expr {$watts + $each}]
        incr rows
    }
    if {$rows != [llength [lindex $args end]]} {
        error "power report of $rows rows for [llength [lindex $args end]] instances"
    }
    return $watts
}
report_power
set all_watts [total_watts]
set macro_watts [expr {[llength $macros] ? [total_watts -instances $macros] : 0.0}]
set cell_watts [expr {$all_watts - $macro_watts}]
foreach macro $macros {
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$macro_mw * 1e-3}]
}
set block_watts 0.0
if {$level eq $top} {
    set handle [open $out/$part.power]
    set block_watts [string trim [read $handle]]
    close $handle
    set cell_watts [expr {$cell_watts - [total_watts -instances $blocks]}]
    foreach instance $blocks {
        set_pdnsim_inst_power -inst [get_full_name $instance] -power $block_watts
    }
}
set level_watts [expr {$cell_watts + [llength $macros] * $macro_mw * 1e-3 + [llength $blocks] * $block_watts}]
set text "[format %.2f [expr {$cell_watts * 1e3}]] mW in cells, [llength $macros] macros at $macro_mw mW, [llength $blocks] partitions at [format %.2f [expr {$block_watts * 1e3}]] mW, [format %.2f [expr {$level_watts * 1e3}]] mW in all"
if {$level eq $part} {
    set handle [open $out/$part.power w]
    puts $handle $level_watts
    close $handle
}
if {($level eq $part && [llength $macros] == 0) || ($level eq $top && [llength $blocks] == 0) || $cell_watts <= 0} {
    puts "FAIL power/$level: $text"
    exit 1
}
puts "pass power/$level: $text"

# feed points: the partition's own pins, where the top's straps land; the bump array at the top
set sources {}
if {$level eq $top} {
    set handle [open $config_file]
    set text [read $handle]
    close $handle
    foreach net {VDD VSS} {
        if {![regexp -indices -line "^$net\\s*=\\s*\\\[" $text found]} {
            puts "FAIL sources/$level: no $net under \[power.sources\] in $config_file"
            exit 1
        }
        set first [lindex $found 1]
        set list [string range $text $first [string first "\n\]" $text $first]]
        dict set sources $net [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $list]
    }
}

# the solver feeds a net over its pins, so at the top the pins become plain wires and each bump a pin
# of the strap's width, centred on the bump and kept on the strap
proc bump_box {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            set x0 [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
            set y0 [expr {min(max($y - $width / 2, [$box yMin]), [$box yMax] - $width)}]
            return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]]
        }
    }
    return {}
}
proc feed_at_bumps {net points} {
    set tech [ord::get_db_tech]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach {- layer_name x y} $points {
        set layer [$tech findLayer $layer_name]
        set box [bump_box $net $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
        if {$box ne ""} {
            lappend boxes [list $layer $box]
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach entry $boxes {
        odb::dbBox_create $bpin [lindex $entry 0] {*}[lindex $entry 1]
    }
    $bpin setPlacementStatus FIRM
    return [llength $boxes]
}

# the drop counts at cells and macros that draw current, not at fill and taps
set drawing {}
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set drawing [string map {\\ ""} [$inst getName]] 1
            break
        }
    }
}

set failed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL drop/$net_name/$level: no net $net_name"
        incr failed
        continue
    }
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    if {$level eq $top} {
        set points [dict get $sources $net_name]
        set placed [feed_at_bumps $net $points]
        set feed "$placed of [expr {[llength $points] / 4}] feed points"
        if {$placed * 4 != [llength $points]} {
            puts "FAIL drop/$net_name/$level: only $feed lie on a $net_name wire"
            incr failed
            continue
        }
    } else {
        set shapes 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                incr shapes [llength [$bpin getBoxes]]
            }
        }
        set feed "its $shapes pin shapes"
    }
    set file $out/$level.$net_name.voltage.csv
    file delete $file
    analyze_power_grid -net $net_name -voltage_file $file

    # worst instance pin
    if {![file exists $file]} {
        puts "FAIL drop/$net_name/$level: no voltages written"
        incr failed
        continue
    }
    set handle [open $file]
    set columns [split [gets $handle] ,]
    set worst -1.0
    set where ""
    set rows 0
    while {[gets $handle line] >= 0} {
        set row [split $line ,]
        if {[llength $row] != [llength $columns]} {
            puts "FAIL drop/$net_name/$level: unreadable line in $file: $line"
            exit 1
        }
        set values {}
        foreach column $columns value $row {
            dict set values [string trim $column] [string trim $value]
        }
        if {![dict exists $drawing [string map {\\ ""} [dict get $values Instance]]]} {
            continue
        }
        set drop [expr {abs([dict get $values Voltage] - $voltage)}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set where "[dict get $values Instance] ([dict get $values {X location}], [dict get $values {Y location}])"
        }
    }
    close $handle
    set pct [expr {100.0 * $worst / $supply}]
    set text "[format %.2f [expr {$worst * 1e3}]] mV, [format %.3f $pct]% of $supply V at $where, at most $limit_pct%, fed at $feed, over $rows cells and macros"
    if {$rows > 0 && $pct <= $limit_pct} {
        puts "pass drop/$net_name/$level: $text"
    } else {
        puts "FAIL drop/$net_name/$level: $text"
        incr failed
    }
}
exit [expr {$failed > 0}]
