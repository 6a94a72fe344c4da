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

# the table builder in a fence of its own, where a level names one
# Where no row runs above the macros, only M6 crosses a macro wall. At two lanes the placer
# centred the builder, which writes every macro, on the walls between the lanes, pushed the
# lanes' logic west of them, and global routing overflowed across the walls. Fenced in the
# west strip, clear of the first wall, the builder leaves the space between the macros to
# the lanes' logic.
if {[info exists builder_fence]} {
    lassign $builder_fence fence_west fence_east
    set core_top [expr {[$core yMax] / $dbu}]
    set region [odb::dbRegion_create $block builder_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($fence_west * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($fence_east * $dbu)}] [expr {round($core_top * $dbu)}]
    set group [odb::dbGroup_create $region builder_fence]

    # Synthesis keeps module names on registers only, so a gate joins the builder when every
    # member or other named register that it shares a net with is the builder's.
    set member [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {u_builder.*} $name]} {
            dict set member $name 1
        } elseif {![string match {_*} $name] || [[$inst getMaster] isBlock]} {
            dict set member $name 0
        }
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set joined {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $member $name]} continue
            set builder 0
            set other 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
                foreach peer [$net getITerms] {
                    set peer_name [[$peer getInst] getName]
                    if {![dict exists $member $peer_name]} continue
                    if {[dict get $member $peer_name]} { incr builder } else { incr other }
                }
            }
            if {$builder > 0 && $other == 0} {
                lappend joined $name
            }
        }
        if {![llength $joined]} break
        foreach name $joined {
            dict set member $name 1
        }
    }
    set members 0
    dict for {name inside} $member {
        if {$inside} {
            $group addInst [$block findInst $name]
            incr members
        }
    }
    puts "floorplan: $members builder cells fenced between [format %.3f $fence_west] and [format %.3f $fence_east] um"
}

# taps, with no rows left in the short strip above the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_OUT)
