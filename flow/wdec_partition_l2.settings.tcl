source flow/wdec_partition.settings.tcl

# floorplan of two lanes: a macro tall, and as wide as 64% of the first synthesis needs
set core_rows 156
set die_width 229.392
set west_strip 132.786
set east_strip 9.882
# the table builder fenced in the west strip, clear of the first macro wall
set builder_fence {40.000 76.000}
