source flow/load.tcl

# the output stream leaves east in bit order, every other port enters west
set east_pins {out_valid out_ready}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend east_pins "out_data\[$bit\]"
}
set west_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $east_pins} {
        lappend west_pins $name
    }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -group -order -pin_names [lrange $east_pins 2 end]
set_io_pin_constraint -pin_names $west_pins -region left:*

# clock at mid-height of the west edge
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle [expr {([$die yMax] + [$die yMin]) / 2.0 / $dbu}]
# on an M4 track, or the router cannot reach the pin
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] origin count step
set middle [expr {($origin + round(($middle * $dbu - $origin) / double($step)) * $step) / $dbu}]
place_pin -pin_name clk -layer M4 -location [list 0.096 $middle] -pin_size {0.192 0.024}

place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUT)
