source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition column: centre line of the supply pins and pitch
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set first [$block findInst u_part0]
set second [$block findInst u_part1]
set pin_x0 1e12
set pin_x1 -1e12
set lowest_vdd 1e12
foreach mpin [[[$first getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set pin_x0 [expr {min($pin_x0, [$box xMin])}]
        set pin_x1 [expr {max($pin_x1, [$box xMax])}]
        set lowest_vdd [expr {min($lowest_vdd, ([$box yMin] + [$box yMax]) / 2)}]
    }
}
lassign [$first getLocation] part_x part_y
set centre [expr {($part_x + ($pin_x0 + $pin_x1) / 2) / $dbu}]
set lowest_vdd [expr {($part_y + $lowest_vdd) / $dbu}]
set partition_pitch [expr {([lindex [$second getLocation] 1] - $part_y) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
puts "power grid: partitions' centre line at x = [format %.3f $centre] um, pitch [format %.3f $partition_pitch] um"

# A partition draws its current over the width of its M6 pins, and the analysis takes it at
# their centre, so a VDD and VSS pair of M7 and of M9 straps stands on that line. Offsets
# give the first strap's centre from the core's edge.
proc pair_offset {line width spacing pitch origin} {
    set first [expr {$line - ($width + $spacing) / 2 - $origin}]
    return [expr {$first - floor($first / $pitch) * $pitch}]
}
set m7_offset [pair_offset $centre $strap_m7_width $strap_m7_spacing $strap_m7_pitch $core_x]
set m9_offset [pair_offset $centre $strap_m9_width $strap_m9_spacing $strap_m9_pitch $core_x]

# M8 at a tenth of the partition pitch, so that its straps fall alike over every partition's
# M6 pins; a VDD strap over the first partition's lowest VDD pin
set strap_m8_pitch [expr {$partition_pitch / $strap_m8_per_partition}]
set m8_first [expr {$lowest_vdd - $strap_m8_pitch / 2 - $core_y}]
set m8_offset [expr {$m8_first - floor($m8_first / $strap_m8_pitch) * $strap_m8_pitch}]

# rails for the top's own rows, M7 straps over the whole core, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $m7_offset -spacing $strap_m7_spacing
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset $m9_offset -spacing $strap_m9_spacing
add_pdn_connect -grid core -layers {M1 M2}
# wider cut pitches keep the stacked vias apart as the kit's via spacing rules ask
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# each rail's nearest M7 and M9 strap on the centre line
proc nearest_strap {net layer line} {
    set best 1e12
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}]
            if {abs($x - $line) < abs($best - $line)} {
                set best $x
            }
        }
    }
    return $best
}
foreach layer {M7 M9} width [list $strap_m7_width $strap_m9_width] spacing [list $strap_m7_spacing $strap_m9_spacing] {
    foreach name {VDD VSS} {
        set x [nearest_strap [$block findNet $name] $layer $centre]
        set distance [expr {abs($x - $centre)}]
        puts "power grid: $name $layer strap at x = [format %.3f $x] um, [format %.3f $distance] um from the centre line"
        if {$distance > ($width + $spacing) / 2 + 0.01} {
            puts "power grid: no $name $layer strap on the partitions' centre line"
            exit 1
        }
    }
}

write_db $::env(FLOW_OUT)
