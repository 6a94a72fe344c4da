source flow/load.tcl
source flow/fast_scenes.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# table macros off the clock while the tree is built
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. They are hung on the register tree afterwards instead.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin [$pin getNet]
    $pin disconnect
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
hook cts
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew 25 -max_slew 55 -apply_ndr none

# macros onto the nearest leaf of the ungated tree
# A leaf drives register clock pins and is reached from the clock port through buffers
# alone, never through a lane's clock gate.
proc tree_leaves {block port} {
    set leaves {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set out [[$term getInst] findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaves [tree_leaves $block clk]
puts "ungated tree leaves: [llength $leaves]"
foreach {pin net} $macro_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        foreach term [$leaf getITerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            lassign [$term getAvgXY] found_leaf lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $leaf
            }
        }
    }
    if {$best eq ""} {
        $pin connect $net
        puts "[[$pin getInst] getName]: no leaf found, kept on [$net getName]"
    } else {
        $pin connect $best
        puts "[[$pin getInst] getName]: on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
    }
}

# constraints again, now against the built tree
set ::clock_tree_built 1
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$level.$mode.sdc
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair after the tree
hook post_cts_repair
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "scene $scene: setup [format %.1f [worst_slack -max -scene $scene]], hold [format %.1f [worst_slack -min -scene $scene]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(FLOW_OUT)
