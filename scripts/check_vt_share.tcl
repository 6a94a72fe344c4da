#!/usr/bin/env -S openroad -no_init -no_splash -exit

# with no level given, check each level's placed design in a session of its own
if {![info exists ::env(CHECK_LEVEL)]} {
    set status 0
    foreach level {wdec_partition auklet_wdec} {
        set ::env(CHECK_LEVEL) $level
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set status 1
        }
    }
    exit $status
}

set level $::env(CHECK_LEVEL)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/3_3_place.def"}]
if {![info exists ::env(FLOW_PARTITION_LEF)]} {
    set ::env(FLOW_PARTITION_LEF) build/wdec_partition/wdec_partition.lef
}
set slvt_max 25.0

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
if {$level eq "auklet_wdec"} {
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
    puts "pass slvt_share: [format %.1f $share]% SLVT, at most $slvt_max%"
    puts "1 passed, 0 failed"
    exit 0
}
puts "FAIL slvt_share: [format %.1f $share]% SLVT of $total cells, at most $slvt_max%"
puts "0 passed, 1 failed"
exit 1
