source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and M6 pins for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset

# A row end beside a macro can lie a whole strap pitch past the last strap of its net, and
# a clock root placed there dropped 1.4% in BIST. Each such end gets a VDD and VSS pair of
# its own, set inside the row and clear of the regular straps.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    if {$x0 > $core_left + 0.01} {
        dict set row_ends [format %.3f $x0] 1
    }
    if {$x1 < $core_right - 0.01} {
        dict set row_ends [format %.3f $x1] -1
    }
}
set pair_span [expr {2 * $strap_m5_width + $end_pair_spacing}]
set clearance [expr {$strap_m5_width + $end_pair_clearance}]
dict for {end inward} $row_ends {
    set first [expr {$inward > 0 ? $end + $end_pair_inset + $strap_m5_width / 2 : $end - $end_pair_inset - $pair_span + $strap_m5_width / 2}]
    for {set step 0} {$step < 40} {incr step} {
        set second [expr {$first + $strap_m5_width + $end_pair_spacing}]
        set clear 1
        foreach centre [list $first $second] {
            set phase [expr {fmod($centre - $core_left - $strap_m5_offset, $strap_m5_pitch / 2)}]
            if {$phase < $clearance || $strap_m5_pitch / 2 - $phase < $clearance} {
                set clear 0
            }
        }
        if {$clear} break
        set first [expr {$first + $inward * $site_width}]
    }
    if {!$clear} {
        error "no room for a strap pair at the row end at $end um"
    }
    puts "power grid: strap pair at [format %.3f $first] um for the row end at $end um"
    add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $end_pair_spacing \
        -pitch [expr {$core_right - $core_left}] -offset [expr {$first - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 rails take the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $::env(FLOW_OUT)
