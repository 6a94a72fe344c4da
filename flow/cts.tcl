source flow/load.tcl
source flow/scenes.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a buffer at every port that switches, the test controls too, which are under case analysis
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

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
set tree_options {}
hook cts
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none {*}$tree_options

# macros onto the ungated tree, beside its nearest leaf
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

# Each macro gets a buffer of its own, of the leaf's size and fed by the leaf's driver, so
# that it is clocked with the registers beside it and adds no load to their leaf.
set leaves [tree_leaves $block clk]
puts "ungated tree leaves: [llength $leaves]"
set dbu [$block getDbUnitsPerMicron]
foreach {pin net} $macro_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        foreach term [$leaf getITerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            lassign [$term getAvgXY] found_leaf leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$term getInst]
            }
        }
    }
    set macro [$pin getInst]
    if {$best eq ""} {
        $pin connect $net
        puts "[$macro getName]: no leaf found, kept on [$net getName]"
        continue
    }
    set parent [[$best findITerm A] getNet]
    $pin connect $parent
    set box [$macro getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 3.0 : -3.0}]
    set location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [$macro getName]/clk] \
        -location $location -buffer_name macro_clock -net_name macro_clock
    puts "[$macro getName]: own [[$best getMaster] getName] on [$parent getName], beside [$best getName]"
}

# constraints again, now against the built tree
read_tree_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair after the tree
hook post_cts_repair
repair_design
repair_test_trees
macro_margins 1
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement
macro_margins 0

estimate_parasitics -placement
report_design_area
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "scene $scene: setup [format %.1f [worst_slack -max -scene $scene]], hold [format %.1f [worst_slack -min -scene $scene]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(FLOW_OUT)
