# deliberate test bug: writes a copy of a placed design with one floorplan fault planted
set level $::env(CHECK_LEVEL)
set fault $::env(FAULT)
set kit $::env(FLOW_HOME)/platforms/asap7
source scripts/levels.tcl
if {![info exists ::env(FLOW_PARTITION_LEF)]} {
    set ::env(FLOW_PARTITION_LEF) build/$part/$part.lef
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
if {$level eq $top} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

proc first_macro {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "no macro"
}
proc first_cell {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            return $inst
        }
    }
    error "no cell"
}
proc move_pin {name x y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$x eq "east"} {
        set x [expr {[[[ord::get_db_block] getDieArea] xMax] - $width}]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
}
proc flop_on_si {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    set found [flop_on_si [$output getNet]]
                    if {$found ne "NULL"} {
                        return $found
                    }
                }
            }
        }
    }
    return NULL
}

switch $fault {
    macro_turned {
        set inst [first_macro]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
    macro_outside {
        set inst [first_macro]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth] / 2}] [$core yMin]
    }
    macro_lifted {
        set inst [first_macro]
        $inst setPlacementStatus PLACED
        set location [$inst getLocation]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 540}]
    }
    cell_in_keepout {
        set inst [first_macro]
        set box [$inst getBBox]
        set cell [first_cell]
        $cell setLocation [expr {[$box xMax] + 54}] [expr {[$box yMin] + 270}]
    }
    pin_wrong_side {
        set name [expr {$level eq $part ? "out_valid" : "east_valid\[0\]"}]
        move_pin $name [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]
    }
    pin_wrong_layer {
        set bterm [$block findBTerm clk]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$block getTech] findLayer M8] {*}$coordinates
        $bpin setPlacementStatus PLACED
    }
    chain_cut {
        set net [[$block findBTerm "scan_in\[2\]"] getNet]
        set iterm [flop_on_si $net]
        $iterm disconnect
    }
    chains_joined {
        set end_net [[$block findBTerm "scan_out\[0\]"] getNet]
        [$block findBTerm "scan_out\[0\]"] disconnect
        set iterm [flop_on_si [[$block findBTerm "scan_in\[1\]"] getNet]]
        $iterm disconnect
        $iterm connect $end_net
    }
    core_widened {
        set site [[lindex [$block getRows] 0] getSite]
        foreach row [$block getRows] {
            odb::dbRow_destroy $row
        }
        set sites [expr {([$core xMax] - [$core xMin]) * 3 / 2 / [$site getWidth]}]
        set rows [expr {([$core yMax] - [$core yMin]) / [$site getHeight]}]
        for {set row 0} {$row < $rows} {incr row} {
            odb::dbRow_create $block row$row $site [$core xMin] [expr {[$core yMin] + $row * [$site getHeight]}] \
                [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
        }
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 3 / 2}] [$die yMax]]
    }
    partition_moved {
        set inst [$block findInst u_part5]
        $inst setPlacementStatus PLACED
        set location [$inst getLocation]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 20 * $units}]
    }
    partitions_swapped {
        set one [$block findInst u_part1]
        set two [$block findInst u_part2]
        $one setPlacementStatus PLACED
        $two setPlacementStatus PLACED
        set here [$one getLocation]
        $one setLocation {*}[$two getLocation]
        $two setLocation {*}$here
    }
    cell_in_channel {
        set box [[$block findInst u_part3] getBBox]
        set cell [first_cell]
        $cell setLocation [expr {[$box xMin] + 10 * $units}] [expr {[$box yMax] + 1}]
    }
    die_squashed {
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 20 * $units}]]
    }
    east_pin_stray {
        move_pin "east_data\[0\]" east [expr {[[[$block findInst u_part7] getBBox] yMin] + $units}]
    }
    west_pins_low {
        move_pin "west_in_valid" [$die xMin] [expr {[$die yMin] + $units}]
    }
    passthrough_cut {
        [[$block findInst u_part3] findITerm "scan_in\[2\]"] disconnect
    }
    default {
        error "unknown fault $fault"
    }
}

write_def $::env(FAULT_DEF)
