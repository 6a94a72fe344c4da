# libraries
set cell_vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set block_lefs {}
set block_libs {}

# timing, one scene for each sign-off mode
set timing_modes {func bist shift}
set setup_uncertainty 27

# floorplan
set row_height 0.270
set site_width 0.054
set core_rows 184
set core_margin_x 1.080
set core_margin_y 0.540
set die_width 293.328
set west_strip 126.522
set east_strip 7.830
set macro_halo 2.0
set macro_lane_regexp {g_lane\\?\[(\d+)\\?\]}
set macro_b_regexp {u_table_b}

# pins
set pin_layers {M4 M6}

# power grid
set rail_width 0.018
set strap_m5_width 0.120
set strap_m5_pitch 5.400
set strap_m5_offset 0.300
set strap_m6_width 0.288
set strap_m6_pitch 5.400
set strap_m6_offset 0.513
set end_pair_spacing 0.180
set end_pair_inset 0.150
set end_pair_clearance 0.300

# placement
set macro_margin 90
set place_density 0.70
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 5
