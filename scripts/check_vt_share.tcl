#!/usr/bin/env -S openroad -no_init -no_splash -exit
source [file join [file dirname [info script]] levels.tcl]

set slvt_max [expr {[info exists ::env(CHECK_SLVT_MAX_PCT)] ? $::env(CHECK_SLVT_MAX_PCT) : 25.0}]

# with no level given, check each level in a session of its own, then the whole design with
# each partition counted once for every instance
if {![info exists ::env(CHECK_LEVEL)]} {
    set passed 0
    set failed 0
    set copies [list $part $partitions $top 1]
    set slvt 0
    set total 0
    dict for {level count} $copies {
        set ::env(CHECK_LEVEL) $level
        if {[info exists ::env(CHECK_DEF_$level)]} {
            set ::env(CHECK_DEF) $::env(CHECK_DEF_$level)
        } else {
            unset -nocomplain ::env(CHECK_DEF)
        }
        catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} log
        puts $log
        incr passed [llength [regexp -all -line -inline {^pass } $log]]
        incr failed [llength [regexp -all -line -inline {^FAIL } $log]]
        if {![regexp -line "^$level: \\d+ RVT, \\d+ LVT, (\\d+) SLVT of (\\d+) cells" $log -> level_slvt level_total]} {
            puts "FAIL slvt_share/$level: no count"
            incr failed
            continue
        }
        incr slvt [expr {$count * $level_slvt}]
        incr total [expr {$count * $level_total}]
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
    if {$total > 0 && $share <= $slvt_max} {
        puts "pass slvt_share/design: [format %.1f $share]% SLVT of $total cells, at most $slvt_max%"
        incr passed
    } else {
        puts "FAIL slvt_share/design: [format %.1f $share]% SLVT of $total cells, at most $slvt_max%"
        incr failed
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

set level $::env(CHECK_LEVEL)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/3_3_place.def"}]
if {![info exists ::env(FLOW_PARTITION_LEF)]} {
    set ::env(FLOW_PARTITION_LEF) build/$part/$part.lef
}

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
if {$level eq $top} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $def_file

# logic cells by flavour, taps, fill and decap aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts "$level: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT of $total cells"
if {$total > 0 && $share <= $slvt_max} {
    puts "pass slvt_share/$level: [format %.1f $share]% SLVT of $total cells, at most $slvt_max%"
    exit 0
}
puts "FAIL slvt_share/$level: [format %.1f $share]% SLVT of $total cells, at most $slvt_max%"
exit 1
