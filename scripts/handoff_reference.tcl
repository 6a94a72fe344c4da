# register clock arrivals at one corner, with the reference register that the project's
# constraints take for the port budgets
source [file join [file dirname [info script]] handoff_session.tcl]
set out $::env(HANDOFF_OUT)

set sdc_mode func
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
if {[lsearch $outside -reference_pin] < 0 || [llength [get_pins -quiet $reference]] != 1} {
    puts "FAIL reference/$level/$corner: the constraints give no reference pin ($outside)"
    exit 1
}
set handle [open $out.new w]
puts $handle "reference\t[get_full_name $reference]"
puts $handle "mean\t[mean_clock_arrival clk]"
set count 0
foreach pin [all_registers -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $handle "[get_full_name $pin]\t$late\t$early"
    incr count
}
close $handle
if {$count == 0} {
    puts "FAIL reference/$level/$corner: no register clock pins"
    exit 1
}
file rename -force $out.new $out
puts "pass reference/$level/$corner: [get_full_name $reference] among $count register clock pins"
