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

# the table macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# test controls per mode
if {$sdc_mode eq "shift"} {
    # in shift every clock gate is open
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west trunk from the top's last station register, and returns to its next station
set trunk_in [get_ports {rst_n bist_en in_valid in_header in_data[*] bist_valid bist_write bist_addr[*] bist_data bist_compare bist_expect}]
set trunk_out [get_ports {in_credit hdr_ready stat_fail[*] stat_idle stat_error[*]}]
set_input_delay {*}$outside -max 400 $trunk_in
set_input_delay {*}$outside -min 0 $trunk_in
set_output_delay {*}$outside -max 400 $trunk_out
set_output_delay {*}$outside -min 0 $trunk_out

# east output stream to the top's port, which is budgeted at 320 ps outside the die
set east_in [get_ports out_ready]
set east_out [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max 380 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 380 $east_out
set_output_delay {*}$outside -min 0 $east_out

# scan and test ports from the top's north edge, budgeted at 2 ns outside the die in shift
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set test_out [get_ports {scan_out[*]}]
if {$sdc_mode eq "shift"} {
    set test_budget 2300
} else {
    set test_budget 400
}
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0 $test_out
