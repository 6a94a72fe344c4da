# times in ps, capacitance in fF

# clock
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
} else {
    create_clock -name clk -period 909 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls per mode
if {$sdc_mode eq "shift"} {
    # in shift every clock gate is open and the reset synchronizer is bypassed
    # scan_en is left free, because it switches between shift and capture on every pattern
    set_case_analysis 1 [get_ports test_mode]
} else {
    # in func and bist the flops capture functional data and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# a timing view is written without drivers, which it would count into every arc
if {![info exists ::env(SDC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 6.0 [get_ports {west_in_ready west_st_valid west_st_data[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west input stream and status stream, from and to the DMA beyond a NoC stop
set west_in [get_ports {west_in_valid west_in_dest[*] west_in_data[*] west_st_ready}]
set west_out [get_ports {west_in_ready west_st_valid west_st_data[*]}]
set_input_delay {*}$outside -max 410 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 450 $west_out
set_output_delay {*}$outside -min 0 $west_out

# east output streams into the abutting MAC array
set east_in [get_ports {east_ready[*]}]
set east_out [get_ports {east_valid[*] east_data[*]}]
set_input_delay {*}$outside -max 320 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 320 $east_out
set_output_delay {*}$outside -min 0 $east_out

# north edge: scan, test mode and reset, budgeted at 2 ns outside the die in shift
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set test_out [get_ports {scan_out[*]}]
if {$sdc_mode eq "shift"} {
    set test_budget 2000
    set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    set test_budget 400
    # rst_n is asserted asynchronously and enters a two-stage synchronizer, so only its wire delay is bounded
    set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
    # the synchronizer's first stage takes any arrival relative to the clock
    set_false_path -hold -from [get_ports rst_n]
    # scan data moves only in shift mode, and the chain heads lie far south of the north edge
    set_false_path -from [get_ports {scan_in[*]}]
    # the tester reads the chain outputs only in shift mode
    set_false_path -to [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0 $test_out
