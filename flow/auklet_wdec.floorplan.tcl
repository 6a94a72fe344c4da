source flow/load.tcl

# outline: the partition's width and the west strip set the die's width, the aspect ratio
# its height, and the column of partitions is centred in that height
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [regexp {u_part(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
set count [dict size $partitions]
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / $dbu}]
set partition_height [expr {[$master getHeight] / $dbu}]
set die_width [expr {2 * $core_margin + $west_strip + $partition_width + $east_strip}]

# the die is widened, and with it the west strip, until its height holds the column
set column_least [expr {$count * $partition_height + ($count - 1) * $partition_channel + 2 * $core_margin}]
set die_width [expr {max($die_width, $column_least / $aspect)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set west_strip [expr {$die_width - 2 * $core_margin - $partition_width - $east_strip}]
puts "floorplan: west strip [format %.3f $west_strip] um"

set die_height [expr {round($die_width * $aspect / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set channel [expr {min($partition_channel, floor(($core_height - $count * $partition_height) / ($count - 1) / $row_height) * $row_height)}]
set column_height [expr {$count * $partition_height + ($count - 1) * $channel}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

# one column against the east strip, partition 0 southmost, each on the grid that puts
# its M4 pins on the top's M4 tracks
set column_x [expr {$die_width - $core_margin - $east_strip - $partition_width}]
set column_x [expr {round($column_x * $dbu) / $dbu}]
set column_y [expr {$core_margin + ($core_height - $column_height) / 2}]
set column_y [expr {round($column_y / $pin_grid) * $pin_grid}]
set pitch [expr {floor(($partition_height + $channel) / $pin_grid + 1e-6) * $pin_grid}]
set channel [expr {$pitch - $partition_height}]
puts "floorplan: partitions at a pitch of [format %.3f $pitch] um, channels [format %.3f $channel] um"
foreach index [lsort -integer [dict keys $partitions]] {
    set y [expr {$column_y + $index * $pitch}]
    place_macro -macro_name [[dict get $partitions $index] getName] -location [list $column_x $y] -orientation R0
}

# taps; rows are cut for the whole height of each channel, so channels stay plain
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $partition_halo -halo_width_y $channel

write_db $::env(FLOW_OUT)
