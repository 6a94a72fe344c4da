# worst setup and hold of each port group of one level, in one mode at one corner, under
# the constraints that HANDOFF_SDC names
source [file join [file dirname [info script]] handoff_session.tcl]
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

if {[catch {read_sdc $sdc} message]} {
    puts "FAIL constraints/$level/$corner: [file tail $sdc] cannot be read: $message"
    exit 1
}
if {[llength [get_clocks -quiet clk]] != 1} {
    puts "FAIL constraints/$level/$corner: [file tail $sdc] creates no clock clk"
    exit 1
}
set_propagated_clock [all_clocks]
# port loads set by the constraints reach the timer only once the parasitics are read again
read_spef $spef

# port groups
if {$::env(HANDOFF_ROLE) eq "top"} {
    set groups {
        west_in {west_in_valid west_in_dest[*] west_in_data[*] west_st_ready}
        west_out {west_in_ready west_st_valid west_st_data[*]}
        east_in {east_ready[*]}
        east_out {east_valid[*] east_data[*]}
        test {scan_in[*] scan_en test_mode scan_out[*]}
        rst_n {rst_n}
    }
} else {
    set groups {
        west_in {bist_en in_valid in_header in_data[*] bist_valid bist_write bist_addr[*] bist_data bist_compare bist_expect}
        west_out {in_credit hdr_ready stat_fail[*] stat_idle stat_error[*]}
        east_in {out_ready}
        east_out {out_valid out_data[*]}
        test {scan_in[*] scan_en test_mode scan_out[*]}
        rst_n {rst_n}
    }
}

# every port but the clock falls in exactly one group
set grouped {}
foreach {name patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        puts "FAIL groups/$level/$corner: group $name matches no port"
        exit 1
    }
    lappend grouped {*}[lmap port $ports {get_full_name $port}]
}
set all [lsort [lmap port [get_ports *] {get_full_name $port}]]
set expected [lsort [concat clk $grouped]]
if {$all ne $expected} {
    puts "FAIL groups/$level/$corner: the groups do not cover each port once"
    exit 1
}

proc worst {side from to} {
    set slack ""
    foreach {key ports} [list -from $from -to $to] {
        if {[llength $ports] == 0} {
            continue
        }
        foreach path [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    if {$slack eq ""} {
        return none
    }
    return [format %.3f $slack]
}

set handle [open $out.new w]
foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
    set outputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
    puts $handle "$name\t[worst max $inputs $outputs]\t[worst min $inputs $outputs]"
}
close $handle
file rename -force $out.new $out
puts "pass timing/$level/$corner: [file tail $sdc]"
