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
# the table macros. Their clock pins are taken that much late, and paths into them get twice
# that much more setup uncertainty. Reports go back to the constraints with macro_margins 0.
proc macro_margins {on} {
    global macro_margin setup_uncertainty timing_modes
    if {![info exists macro_margin] || [info exists ::env(FLOW_SDC)]} {
        return
    }
    set margin [expr {$on ? $macro_margin : 0}]
    foreach mode $timing_modes {
        set_mode $mode
        foreach macro [get_cells -quiet -filter "ref_name == fakeram7_256x32" *] {
            set pin [get_pins [get_full_name $macro]/clk]
            set_clock_latency $margin $pin
            set_clock_uncertainty -setup [expr {$setup_uncertainty + 2 * $margin}] $pin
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
