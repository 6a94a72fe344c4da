# libraries
set cell_vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set block_lefs [list $::env(FLOW_PARTITION_LEF)]
set block_libs [list $::env(FLOW_PARTITION_LIB)]
set partition_master wdec_partition

# timing, one scene for each sign-off mode
set timing_modes {func bist shift}

# floorplan
set row_height 0.270
set site_width 0.054
set aspect 1.25
set partition_channel 2.4
set west_strip 30.024
set core_margin 1.080
set east_strip 4.320
set partition_halo 1.0
set pin_grid 0.048

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid
# M7 and M9 straps run in VDD and VSS pairs, one pair over the partitions' centre line,
# and M8 at a tenth of the partition pitch; the bumps stand on the M9 pairs
set rail_width 0.018
set strap_m7_width 0.544
set strap_m7_pitch 5.400
set strap_m7_spacing 0.156
set strap_m8_width 1.600
set strap_m8_per_partition 10
set strap_m9_width 2.000
set strap_m9_pitch 10.800
set strap_m9_spacing 1.000
set bump_pitch 43.200
set bump_pad 16.000

# placement
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 8
