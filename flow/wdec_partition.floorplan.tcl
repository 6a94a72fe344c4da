source flow/load.tcl

# outline: the height holds one upright macro, the width was set from utilization
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit/openRoad/make_tracks.tcl

# table macros by lane and table, from their instance names
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp $macro_lane_regexp $name -> lane]} {
        error "macro $name names no lane"
    }
    set table [expr {[regexp $macro_b_regexp $name] ? "B" : "A"}]
    dict set macros $lane $table $inst
}
set lanes [dict size $macros]

# lanes at a regular pitch between the west strip and the east strip
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set macro_width [expr {[[[lindex [dict values [dict get $macros 0]] 0] getMaster] getWidth] / $dbu}]
set lane_span [expr {$core_right - $core_left - $west_strip - $east_strip}]
set lane_pitch [expr {floor($lane_span / $lanes / $site_width) * $site_width}]
puts "floorplan: $lanes lanes at a pitch of [format %.3f $lane_pitch] um, [format %.3f [expr {$lane_pitch - 2 * $macro_width}]] um of logic between each lane's macros"

# macro A faces east (MY) at the lane's west side, macro B faces west (R0) at its east side
foreach lane [lsort -integer [dict keys $macros]] {
    set west [expr {$core_left + $west_strip + $lane * $lane_pitch}]
    set east [expr {$west + $lane_pitch - $macro_width}]
    place_macro -macro_name [[dict get $macros $lane A] getName] -location [list $west $core_bottom] -orientation MY
    place_macro -macro_name [[dict get $macros $lane B] getName] -location [list $east $core_bottom] -orientation R0
}

# taps, with no rows left in the short strip above the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_OUT)
