#!/usr/bin/env -S openroad -no_init -no_splash -exit
source [file join [file dirname [info script]] levels.tcl]

# with no level given, check each level's placed design in a session of its own
if {![info exists ::env(CHECK_LEVEL)]} {
    set status 0
    foreach level [list $part $top] {
        set ::env(CHECK_LEVEL) $level
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set status 1
        }
    }
    exit $status
}

set level $::env(CHECK_LEVEL)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/3_3_place.def"}]
set synth_file [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "build/$level/synth.v"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.settings.tcl"}]
if {![info exists ::env(FLOW_PARTITION_LEF)]} {
    set ::env(FLOW_PARTITION_LEF) build/$part/$part.lef
}
if {![info exists ::env(FLOW_PARTITION_LIB)]} {
    set ::env(FLOW_PARTITION_LIB) build/$part/${part}_slow.lib
}

# targets of the floorplan and scan
set start_utilization 64.0
set utilization_margin 3.0
set die_aspect 1.25
set channel_max 12.0
set chain_flops_max 1800
set upright {R0 MY MX R180}
dict set chains $part 5
dict set chains $top 8
dict set layers $part {2 6}
dict set layers $top {2 7}

set passed 0
set failed 0
proc result {ok name text} {
    if {$ok} {
        incr ::passed
        puts "pass $name: $text"
    } else {
        incr ::failed
        puts "FAIL $name: $text"
    }
}
proc um {value} {
    return [expr {$value / double($::units)}]
}
proc box_of {object} {
    set box [$object getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
proc layer_number {name} {
    if {[regexp {^M(\d+)$} $name -> number]} {
        return $number
    }
    return -1
}

# flow settings
namespace eval settings [list source $settings_file]
set kit $::env(FLOW_HOME)/platforms/asap7

# layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
if {$level eq $top} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]]
set core [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]] [um [[$block getCoreArea] xMax]] [um [[$block getCoreArea] yMax]]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts "$level: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.1f $core_area] um2"

# sort instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline and settings
set low [lindex [dict get $layers $level] 0]
set high [lindex [dict get $layers $level] 1]
set signal_layers "M$low-M$high"
result [expr {$settings::signal_layers eq $signal_layers}] settings/signal_layers \
    "flow routes signals on $settings::signal_layers, target $signal_layers"
set layers_ok 1
foreach layer [concat [expr {[info exists settings::pin_layers] ? $settings::pin_layers : ""}] \
                      [expr {[info exists settings::pin_layers_horizontal] ? $settings::pin_layers_horizontal : ""}] \
                      [expr {[info exists settings::pin_layers_vertical] ? $settings::pin_layers_vertical : ""}]] {
    if {[layer_number $layer] < $low || [layer_number $layer] > $high} {
        set layers_ok 0
    }
}
result $layers_ok settings/pin_layers "pin layers lie within $signal_layers"
if {$level eq $part} {
    result [expr {$settings::scan_chains == [dict get $chains $level]}] settings/scan_chains \
        "flow stitches $settings::scan_chains chains, target [dict get $chains $level]"
    set height [expr {$settings::core_rows * $settings::row_height + 2 * $settings::core_margin_y}]
    result [expr {abs($height - $die_height) < 0.001 && abs($settings::die_width - $die_width) < 0.001}] outline \
        "die [format %.3f $die_width] x [format %.3f $die_height] um, settings give [format %.3f $settings::die_width] x [format %.3f $height] um"
    set tallest 0.0
    foreach inst $macros {
        set tallest [expr {max($tallest, [um [[$inst getMaster] getHeight]])}]
    }
    result [expr {$core_y1 - $core_y0 >= $tallest}] outline/core_height \
        "core is [format %.3f [expr {$core_y1 - $core_y0}]] um tall, an upright macro [format %.3f $tallest] um"
} else {
    result [expr {$settings::scan_chains <= [dict get $chains $level]}] settings/scan_chains \
        "flow stitches $settings::scan_chains chains, at most [dict get $chains $level]"
    result [expr {abs($settings::aspect - $die_aspect) < 1e-6}] settings/aspect "flow aspect $settings::aspect, target $die_aspect"
    result [expr {$settings::partition_channel <= $channel_max}] settings/channel \
        "flow channel [format %.3f $settings::partition_channel] um, at most $channel_max um"
    set aspect [expr {$die_height / $die_width}]
    result [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] outline/aspect \
        "die height is [format %.4f $aspect] times its width, target $die_aspect"
}

# utilization at start, from the synthesized netlist
if {$level eq $part} {
    if {![file exists $synth_file]} {
        result 0 utilization "no synthesized netlist $synth_file"
    } else {
        set module ""
        set handle [open $synth_file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
                dict set contents $module {}
            } elseif {$module ne "" && [regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type name]} {
                dict lappend contents $module $type
            } elseif {$module ne "" && [regexp {^\s*(\w+)\s+(\\?\S+)\s*\(\s*\.} $line -> type name]} {
                dict lappend contents $module $type
            }
        }
        close $handle
        proc area_of {module} {
            global contents areas
            if {[dict exists $areas $module]} {
                return [dict get $areas $module]
            }
            set total 0.0
            foreach type [dict get $contents $module] {
                set master [[ord::get_db] findMaster $type]
                if {$master ne "NULL"} {
                    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
                } elseif {[dict exists $contents $type]} {
                    set total [expr {$total + [area_of $type]}]
                }
            }
            dict set areas $module $total
            return $total
        }
        set areas {}
        set synth_area [area_of $level]
        set utilization [expr {100.0 * $synth_area / $core_area}]
        result [expr {abs($utilization - $start_utilization) <= $utilization_margin}] utilization \
            "synthesized cells and macros fill [format %.1f $utilization]% of the core, target $start_utilization% within $utilization_margin"
    }
}
puts "placed cells and macros fill [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of the core"

# macros and partitions
if {$level eq $part} {
    set count [llength $macros]
    result [expr {$count == 2 * $lanes}] macros/count "$count table macros, two a lane in $lanes lanes"
    set halo $settings::macro_halo
} else {
    set count 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $part} {
            incr count
        }
    }
    result [expr {$count == $partitions && [llength $macros] == $partitions}] macros/count \
        "$count partitions among [llength $macros] blocks, target $partitions"
    set halo $settings::partition_halo
}
set turned {}
set outside {}
set loose {}
foreach inst $macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ni $upright} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend outside [$inst getName]
    }
    if {$level eq $part && abs($y0 - $core_y0) > $settings::row_height / 2 && abs($y1 - $core_y1) > $settings::row_height / 2} {
        lappend loose [$inst getName]
    }
}
result [expr {[llength $turned] == 0}] macros/orientation \
    "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] upright ($upright)[expr {[llength $turned] ? "; turned: [lrange $turned 0 4]" : ""}]"
result [expr {[llength $outside] == 0}] macros/inside_core \
    "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] inside the core[expr {[llength $outside] ? "; outside: [lrange $outside 0 4]" : ""}]"
if {$level eq $part} {
    result [expr {[llength $loose] == 0}] macros/flush \
        "[expr {[llength $macros] - [llength $loose]}] of [llength $macros] flush with the core's south or north edge[expr {[llength $loose] ? "; not: [lrange $loose 0 4]" : ""}]"
}

# keep-outs
set intruders {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
        if {[overlaps [box_of $cell] $zone]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
result [expr {[llength $intruders] == 0}] keepout \
    "[llength $intruders] cells within [format %.3f $halo] um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# partition column
if {$level eq $top} {
    set column_ok 1
    set widest 0.0
    set boxes {}
    for {set p 0} {$p < $partitions} {incr p} {
        set inst [$block findInst u_part$p]
        if {$inst eq "NULL"} {
            set column_ok 0
            continue
        }
        dict set boxes $p [box_of $inst]
    }
    result $column_ok partitions/names "u_part0 to u_part[expr {$partitions - 1}] present"
    if {$column_ok} {
        set x_values {}
        set order_ok 1
        set gaps {}
        for {set p 0} {$p < $partitions} {incr p} {
            lassign [dict get $boxes $p] x0 y0 x1 y1
            lappend x_values [format %.3f $x0]
            if {$p > 0} {
                set below [lindex [dict get $boxes [expr {$p - 1}]] 3]
                lappend gaps [format %.3f [expr {$y0 - $below}]]
                if {$y0 < $below - 1e-6} {
                    set order_ok 0
                }
            }
        }
        set east_gap [expr {$die_x1 - [lindex [dict get $boxes 0] 2]}]
        result [expr {[llength [lsort -unique $x_values]] == 1 && $east_gap <= $settings::core_margin + $settings::east_strip + 1e-6}] partitions/column \
            "one column at x = [lsort -unique $x_values] um, [format %.3f $east_gap] um from the east edge"
        result $order_ok partitions/order "u_part0 southmost, numbered northwards"
        set widest [tcl::mathfunc::max {*}$gaps]
        result [expr {$order_ok && $widest <= $channel_max}] partitions/channels "channels $gaps um, at most $channel_max um"
        set crowded {}
        lassign [dict get $boxes 0] column_x0 - column_x1 -
        for {set p 1} {$p < $partitions} {incr p} {
            set channel [list $column_x0 [lindex [dict get $boxes [expr {$p - 1}]] 3] $column_x1 [lindex [dict get $boxes $p] 1]]
            foreach cell $cells {
                if {[[$cell getMaster] getType] eq "CORE" && [overlaps [box_of $cell] $channel]} {
                    lappend crowded [$cell getName]
                }
            }
        }
        result [expr {[llength $crowded] == 0}] partitions/plain_channels \
            "[llength $crowded] cells in the channels[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}]"
    }
}

# pin sides and layers
proc side_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            if {$x0 < $die_x0 - 1e-3 || $y0 < $die_y0 - 1e-3 || $x1 > $die_x1 + 1e-3 || $y1 > $die_y1 + 1e-3} {
                lappend sides "beyond the die"
            } elseif {abs($x0 - $die_x0) < 1e-3} {
                lappend sides west
            } elseif {abs($x1 - $die_x1) < 1e-3} {
                lappend sides east
            } elseif {abs($y1 - $die_y1) < 1e-3} {
                lappend sides north
            } elseif {abs($y0 - $die_y0) < 1e-3} {
                lappend sides south
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}
proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}
proc wanted_side {level name} {
    if {$level eq $::part} {
        return [expr {[string match out_* $name] ? "east" : "west"}]
    }
    if {[regexp {^(west_|clk$)} $name]} {
        return west
    }
    if {[string match east_* $name]} {
        return east
    }
    return north
}
set misplaced {}
set wrong_layer {}
set west_y {}
set east_rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted [wanted_side $level $name]
    set found [side_of $bterm]
    if {$found ne $wanted} {
        lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {$number < $low || $number > $high} {
                lappend wrong_layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    if {$found ne $wanted || [llength [$bterm getBPins]] == 0} {
        continue
    }
    if {$level eq $top && $wanted eq "west"} {
        lappend west_y [pin_y $bterm]
    }
    if {$level eq $top && $wanted eq "east"} {
        if {[regexp {^east_data\[(\d+)\]$} $name -> bit]} {
            lappend east_rows [list $name [expr {$bit / 128}] [pin_y $bterm]]
        } elseif {[regexp {^east_(valid|ready)\[(\d+)\]$} $name -> - p]} {
            lappend east_rows [list $name $p [pin_y $bterm]]
        }
    }
}
result [expr {[llength $misplaced] == 0}] pins/sides \
    "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
result [expr {[llength $wrong_layer] == 0}] pins/layers \
    "[llength $wrong_layer] pins outside $signal_layers[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 4]" : ""}]"
if {$level eq $top && [llength $west_y] > 0} {
    set middle [expr {([tcl::mathfunc::min {*}$west_y] + [tcl::mathfunc::max {*}$west_y]) / 2.0}]
    set offset [expr {$middle - ($die_y0 + $die_y1) / 2.0}]
    result [expr {abs($offset) <= 0.05 * $die_height}] pins/west_middle \
        "west pins centred [format %.1f $offset] um from mid-height, within [format %.1f [expr {0.05 * $die_height}]] um"
}
if {$level eq $top && [info exists boxes] && [dict size $boxes] == $partitions} {
    set stray {}
    foreach row $east_rows {
        lassign $row name p y
        lassign [dict get $boxes $p] - y0 - y1
        if {$y < $y0 || $y > $y1} {
            lappend stray "$name at y = [format %.2f $y]"
        }
    }
    result [expr {[llength $east_rows] > 0 && [llength $stray] == 0}] pins/east_order \
        "[expr {[llength $east_rows] - [llength $stray]}] of [llength $east_rows] east pins beside their partition[expr {[llength $stray] ? "; not: [lrange $stray 0 4]" : ""}]"
}

# routed wires, where the layout has them
set handle [open $def_file]
set in_nets 0
set wire_layers {}
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        # a point with a via alone is no wire on that layer, as the router's pin access shows on M1
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)\s+\([^)]*\)\s*(?:\(|RECT)} $line] {
            dict incr wire_layers $layer
        }
    }
}
close $handle
if {[dict size $wire_layers] > 0} {
    set stray {}
    dict for {layer count} $wire_layers {
        if {[layer_number $layer] < $low || [layer_number $layer] > $high} {
            lappend stray "$layer ($count)"
        }
    }
    result [expr {[llength $stray] == 0}] wires/layers "signal wires on [lsort [dict keys $wire_layers]], target $signal_layers[expr {[llength $stray] ? "; outside: $stray" : ""}]"
} else {
    puts "no routed signal wires yet"
}

# scan chains
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && [$master findMTerm CLK] eq "NULL"}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# scan paths may pass hold buffers and inverters, so the search goes through repeaters to the next scan input
proc next_stops {net depth} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend stops [list block "[$inst getName]/$pin"]
            }
        } elseif {$pin eq "SI" && [is_scan_flop $master]} {
            lappend stops [list flop $inst]
        } elseif {$depth < 64 && [is_repeater $master]} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend stops {*}[next_stops $out [expr {$depth + 1}]]
            }
        }
    }
    return $stops
}
proc trace_chain {start_net} {
    global on_chain
    set length 0
    set net $start_net
    while {1} {
        set stops [next_stops $net 0]
        if {[llength $stops] == 0} {
            return [list $length "stops after $length flops, at [$net getName]"]
        }
        if {[llength $stops] > 1} {
            set names {}
            foreach stop [lrange $stops 0 2] {
                lassign $stop kind what
                lappend names [expr {$kind eq "flop" ? [$what getName] : $what}]
            }
            return [list $length "forks after $length flops, at [$net getName] into $names"]
        }
        lassign [lindex $stops 0] kind what
        if {$kind ne "flop"} {
            return [list $length "reaches $what through $length flops"]
        }
        if {[dict exists $on_chain [$what getName]]} {
            return [list $length "loops back to [$what getName] after $length flops"]
        }
        dict set on_chain [$what getName] 1
        incr length
        set net [output_net $what]
        if {$net eq "NULL"} {
            return [list $length "stops at [$what getName] after $length flops"]
        }
    }
}
set on_chain {}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} {
        incr plain_flops
    }
}
set own $settings::scan_chains
set lengths {}
for {set k 0} {$k < $own} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 scan/chain$k "no port scan_in\[$k\]"
        continue
    }
    lassign [trace_chain [$bterm getNet]] length end
    lappend lengths $length
    result [expr {$end eq "reaches scan_out\[$k\] through $length flops" && $length > 0 && $length <= $chain_flops_max}] scan/chain$k \
        "scan_in\[$k\] $end, at most $chain_flops_max"
}
result [expr {$scan_flops > 0 && [dict size $on_chain] == $scan_flops}] scan/stitched \
    "[dict size $on_chain] of $scan_flops scan flops on the chains, $plain_flops flops without scan"
if {$level eq $top} {
    set broken {}
    for {set p 0} {$p < $partitions} {incr p} {
        for {set k 0} {$k < 5} {incr k} {
            set chain [expr {8 + 5 * $p + $k}]
            set into [$block findBTerm "scan_in\[$chain\]"]
            set stops [expr {$into eq "NULL" || [$into getNet] eq "NULL" ? {} : [next_stops [$into getNet] 0]}]
            if {$stops ne [list [list block "u_part$p/scan_in\[$k\]"]]} {
                lappend broken "scan_in\[$chain\]"
            }
            set instance [$block findInst u_part$p]
            set from [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm "scan_out\[$k\]"]}]
            set stops [expr {$from eq "NULL" || [$from getNet] eq "NULL" ? {} : [next_stops [$from getNet] 0]}]
            if {$stops ne [list [list port "scan_out\[$chain\]"]]} {
                lappend broken "scan_out\[$chain\]"
            }
        }
    }
    result [expr {[llength $broken] == 0}] scan/partitions \
        "chains 8 to [expr {8 + 5 * $partitions - 1}] pass to their partitions[expr {[llength $broken] ? "; broken: [lrange $broken 0 4]" : ""}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
