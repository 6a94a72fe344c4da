source flow/load.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $dbu}]
set middle [expr {$die_top / 2.0}]
# on an M4 track, or the router cannot reach the pin
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] origin count step
set middle [expr {($origin + round(($middle * $dbu - $origin) / double($step)) * $step) / $dbu}]

# partitions by their placed rows, for the east ports of each MAC column
set rows {}
foreach inst [$block getInsts] {
    if {[regexp {u_part(\d+)$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        dict set rows $index [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        set column_x [expr {[$box xMin] / $dbu}]
    }
}

# east: each partition's output stream beside it, in bit order
foreach index [lsort -integer [dict keys $rows]] {
    lassign [dict get $rows $index] y0 y1
    set names [list "east_valid\[$index\]" "east_ready\[$index\]"]
    for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
        lappend names "east_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $names -region right:[format %.3f $y0]-[format %.3f $y1]
    set_io_pin_constraint -group -order -pin_names [lrange $names 2 end]
}

# west: the input and status streams around mid-height, clock at the middle
set west_names {}
foreach port [get_ports {west_*}] {
    lappend west_names [get_full_name $port]
}
set_io_pin_constraint -pin_names $west_names -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
place_pin -pin_name clk -layer M4 -location [list 0.096 $middle] -pin_size {0.192 0.024}

# north: test and reset over the west strip, where the trunks run
set north_names {}
foreach port [get_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}] {
    lappend north_names [get_full_name $port]
}
set_io_pin_constraint -pin_names $north_names -region top:0-[format %.3f $column_x]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUT)
