set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "auklet_wdec"}]
if {$::env(FLOW_LEVEL) eq $top} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $::env(FLOW_DEF)

# about 2,000 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# the top's M8 and M9 supply mesh would hide everything under it
set options {}
if {$::env(FLOW_LEVEL) eq $top} {
    set options [list -display_option {Layers/M8 false} -display_option {Layers/M9 false}]
}
save_image -resolution [expr {$longer / 2000.0}] {*}$options $::env(FLOW_IMAGE)
