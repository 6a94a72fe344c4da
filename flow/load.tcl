set level $::env(FLOW_LEVEL)
set kit $::env(PLATFORM_DIR)
source flow/$level.settings.tcl

# cell and macro views, at the slow corner unless a stage names another
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
foreach lib $block_libs {
    read_liberty $lib
}

# layout, from the netlist or from the previous stage
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt $cell_vts {
        read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_256x32.lef
    foreach lef $block_lefs {
        read_lef $lef
    }
    read_verilog $::env(FLOW_IN)
    link_design $level
}

# each sign-off mode is a scene of its own, so that every step times all of them,
# unless a stage names one constraints file
if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
} else {
    set libraries [lmap library [get_libs *] {get_name $library}]
    foreach mode $timing_modes {
        read_sdc -mode $mode constraints/$level.$mode.sdc
    }
    foreach mode $timing_modes {
        define_scene $mode -mode $mode -liberty $libraries
    }
}
source $kit/setRC.tcl
set_dont_use $dont_use

# placement and repair aim at the 90 ps that the specification asks on paths out of and into
# the table macros. At ideal clocks their clock pins are taken that much late, and paths into
# them get twice that much more setup uncertainty. Once the tree is built a pin latency would
# replace the propagated arrival, so paths into the macros get the margin as uncertainty and
# the macros' read delay is derated by the margin. Reports go back to the constraints with
# macro_margins 0.
proc macro_margins {on} {
    global macro_margin setup_uncertainty timing_modes macro_read_derate
    if {![info exists macro_margin] || [info exists ::env(FLOW_SDC)]} {
        return
    }
    set margin [expr {$on ? $macro_margin : 0}]
    set macros [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]
    if {![llength $macros]} {
        return
    }
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$built && ![info exists macro_read_derate]} {
        # the constraints' derate on the read, from one macro's arrivals
        set macro [get_full_name [lindex $macros 0]]
        set clock_pin [get_pins $macro/clk]
        set data_pin [lindex [get_pins $macro/rd_out*] 0]
        set edge [lindex [get_timing_edges -from $clock_pin -to $data_pin] 0]
        set access [get_property $edge delay_max_rise]
        set taken [expr {[get_property $data_pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]
        set macro_read_derate [list $access [expr {$taken / $access}]]
        puts "macro read: [format %.1f $access] ps in the view, derated by [format %.3f [lindex $macro_read_derate 1]]"
    }
    foreach mode $timing_modes {
        set_mode $mode
        foreach macro $macros {
            set pin [get_pins [get_full_name $macro]/clk]
            if {$built} {
                set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] $pin
            } else {
                set_clock_latency $margin $pin
                set_clock_uncertainty -setup [expr {$setup_uncertainty + 2 * $margin}] $pin
            }
        }
        if {$built} {
            lassign $macro_read_derate access derate
            set_timing_derate -late -cell_delay [expr {$derate + $margin / $access}] [get_lib_cells */fakeram7_256x32]
        }
    }
}

# settings of the layout tool in use, kept apart from these scripts
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
hook load
