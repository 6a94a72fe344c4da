# one level at one corner in the stock timer: cells, macro views, netlist and parasitics
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set block_libs [setting HANDOFF_BLOCK_LIBS ""]
set patched [setting HANDOFF_PATCHED_SEQ ""]
set kit [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
foreach file [concat $netlist $spef $block_libs] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL inputs/$level/$corner: missing or empty $file"
        exit 1
    }
}

# the kit's clock gate passes no rising edge in the timer once ENA or SE is held at 1, so in shift
# every gated register would go untimed; a session may read its sequential cells without that condition
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    set source [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
    if {$patched ne ""} {
        set handle [open $source]
        set text [read $handle]
        close $handle
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
            puts "FAIL liberty/$level/$corner: no clock gate condition in [file tail $source]"
            exit 1
        }
        file mkdir $patched
        set source $patched/[file tail $source]
        set handle [open $source w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $source
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
foreach lib $block_libs {
    read_liberty $lib
}

read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
