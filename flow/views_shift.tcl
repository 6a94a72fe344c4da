set level $::env(FLOW_LEVEL)
set kit $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
set copies $::env(FLOW_LIBERTY_COPIES)
source flow/$level.settings.tcl
set ::clock_tree_built 1

# The kit's clock gate passes no rising edge in OpenSTA once ENA or SE is held at 1, and every gated
# register would then be left out of a shift view. The sequential library is read from a copy
# without that condition on the falling arc, as in flat timing.
file mkdir $copies
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    set source [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
    set handle [open $source]
    set text [read $handle]
    close $handle
    set changed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$changed == 0} {
        puts "no clock gate condition found in [file tail $source]"
        exit 1
    }
    puts "[file tail $source]: condition removed from $changed clock gate arcs"
    set copy $copies/[file tail $source]
    set handle [open $copy.new w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.new $copy
    read_liberty $copy
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
foreach lib $block_libs {
    read_liberty $lib
}

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $kit/setRC.tcl
read_spef $::env(FLOW_VIEW_SPEF)

write_timing_model -library_name ${level}_shift_$corner -cell_name $level $::env(FLOW_VIEW_LIB)
report_clock_latency
