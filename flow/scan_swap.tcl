source flow/load.tcl

# every DFFHQN becomes the SDFH of its size and threshold, under the same name
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_q]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    # each scan input loops to its own output until the chains are stitched after global placement
    [$inst findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flops swapped"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
if {$left} {
    error "scan: $left flops have no scan twin"
}
write_db $::env(FLOW_OUT)
