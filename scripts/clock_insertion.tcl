proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
source [file join [file dirname [info script]] levels.tcl]
set corner [setting CLOCK_CORNER SS]
set out [setting CLOCK_OUT build/own/clock_insertion]
set kit [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set top_netlist [setting CLOCK_TOP_NETLIST build/$top/final.v]
set top_spef [setting CLOCK_TOP_SPEF build/$top/final.spef]
set part_netlist [setting CLOCK_PART_NETLIST build/$part/final.v]
set part_spef [setting CLOCK_PART_SPEF build/$part/final.spef]
file mkdir $out
set report $out/$corner.txt
file delete $report

if {$corner ni {SS TT FF}} {
    puts "FAIL inputs/$corner: the corner must be SS, TT or FF"
    exit 1
}
foreach file [list $top_netlist $top_spef $part_netlist $part_spef] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL inputs/$corner: missing or empty $file"
        exit 1
    }
}

# cells and the table macro at one corner, since OpenSTA mixes the clock latencies of
# corners loaded together
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# both levels flat, the partition's parasitics once for each instance
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top
read_spef $top_spef
for {set index 0} {$index < $partitions} {incr index} {
    read_spef -path u_part$index $part_spef
}

# functional constraints with a propagated clock and no OCV derate, so the figures are nominal
read_sdc constraints/$top.func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# every driver on the clock network must carry its parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL parasitics/$corner: the annotation report cannot be read"
    exit 1
}
set clock_network {}
foreach pin [get_fanout -flat -from [get_ports clk]] {
    dict set clock_network [get_full_name $pin] 1
}
set missing {}
foreach name [regexp -all -inline -line {^\s+\S+$} $annotation] {
    set name [string trim $name]
    if {[dict exists $clock_network $name]} {
        lappend missing $name
    }
}
if {[llength $missing] || $partial} {
    puts "FAIL parasitics/$corner: [llength $missing] clock drivers without parasitics ([lrange $missing 0 2]), $partial partially annotated"
    exit 1
}
puts "pass parasitics/$corner: every clock driver annotated, $unannotated unannotated drivers elsewhere"

# rising-edge registers by instance, with their clock pins
set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
if {![dict size $clock_pins]} {
    puts "FAIL registers/$corner: no register is clocked by clk"
    exit 1
}

# an arrival the timer did not reach reads as empty or infinite
proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}

proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::clock_pins $name]} {
            dict set found $name [dict get $::clock_pins $name]
        }
    }
    return $found
}

# port registers, found from the ports through the first stage of logic
set groups [dict create \
    west_capture [registers_of [get_fanout -flat -endpoints_only -from [get_ports {west_in_valid west_in_dest[*] west_in_data[*] west_st_ready}]]] \
    status_launch [registers_of [get_fanin -flat -startpoints_only -to [get_ports {west_in_ready west_st_valid west_st_data[*]}]]] \
    east_launch [registers_of [get_fanin -flat -startpoints_only -to [get_ports {east_valid[*] east_data[*]}]]] \
    east_ready_capture [registers_of [get_fanout -flat -endpoints_only -from [get_ports {east_ready[*]}]]]]

# clock arrival at each register's clock pin, early and late, which differ only by slew
set lines [list "clock insertion delay from port clk, corner $corner, func constraints, propagated clock, no OCV derate" \
    "netlists $top_netlist and $part_netlist, parasitics $top_spef and $part_spef (once for each u_partN)" \
    "" [format "%-20s %9s %9s %9s" group registers "min ps" "max ps"]]
set failed 0
set arrivals {}
dict for {group registers} $groups {
    if {![dict size $registers]} {
        puts "FAIL $group/$corner: no register found"
        incr failed
        continue
    }
    set times {}
    dict for {name pin} $registers {
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$early eq "" || $late eq ""} {
            puts "FAIL $group/$corner: no clock arrival at [get_full_name $pin]"
            incr failed
            continue
        }
        set scope [expr {[regexp {^(u_part\d+)/} $name -> instance] ? $instance : "top"}]
        dict lappend arrivals $group $scope $early $late
        lappend times $early $late
    }
    if {[llength $times]} {
        lappend lines [format "%-20s %9d %9.1f %9.1f" $group [dict size $registers] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# east registers by partition, and the top's share at each partition's clk pin
lappend lines "" [format "%-8s %9s %21s %21s %21s" partition "clk pin" "east_launch min-max" "east_ready_capture" "inside the partition"]
for {set index 0} {$index < $partitions} {incr index} {
    set instance u_part$index
    set pin [get_pins -quiet $instance/clk]
    set entry [expr {$pin eq "" ? "" : [arrival $pin max]}]
    if {$entry eq ""} {
        puts "FAIL entry/$corner: no clock arrival at $instance/clk"
        incr failed
        continue
    }
    set row [list $instance [format %.1f $entry]]
    set inside {}
    foreach group {east_launch east_ready_capture} {
        set times {}
        if {[dict exists $arrivals $group]} {
            foreach {scope early late} [dict get $arrivals $group] {
                if {$scope eq $instance} {
                    lappend times $early $late
                }
            }
        }
        if {![llength $times]} {
            puts "FAIL $group/$corner: no register of $instance found"
            incr failed
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend row [format "%.1f - %.1f" $low $high]
        lappend inside [expr {$low - $entry}] [expr {$high - $entry}]
    }
    if {[llength $inside] == 4} {
        lappend row [format "%.1f - %.1f" [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
        lappend lines [format "%-8s %9s %21s %21s %21s" {*}$row]
    }
}

# a table with a gap is printed for the log but not written as the report
puts [join $lines \n]
if {$failed} {
    puts "FAIL clock_insertion/$corner: $failed groups, registers or pins without a figure"
    exit 1
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "pass clock_insertion/$corner: [dict size $groups] groups in $partitions partitions and the top, written to $report"
exit 0
