source flow/load.tcl

# every clock gate opens in test mode, so shift reaches every scan flop
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]
set gates 0
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set se [$inst findITerm SE]
    if {[$se getNet] ne $test_mode} {
        $se disconnect
        $se connect $test_mode
        incr joined
    }
}
puts "clock gates: $gates, $joined joined to test_mode here"

# registers behind each gate, for the tree builder's report
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    puts "clock gate [$inst getName]: [expr {[llength [$net getITerms]] - 1}] clock pins"
}

write_db $::env(FLOW_OUT)
