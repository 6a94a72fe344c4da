source flow/load.tcl

# scan flops in serpentine order: columns of 10 um west to east, south to north and back
set block [ord::get_db_block]
set column_width 10000
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $rank [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
puts "scan: $count flops in $scan_chains chains of at most $length"

# one chain for each run of neighbours, from scan_in[k] to scan_out[k]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # a synchronizer's first stage must not feed the scan output directly
    if {[llength $members] > 1 && [regexp -nocase {sync} [lindex $members end 2]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
        set inst [lindex $member 3]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the RTL ties the scan output low until this point
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
}

write_db $::env(FLOW_OUT)
