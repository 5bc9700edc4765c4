# clocks, both shifted at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Shift holds scan_en and test_mode high, so every flop takes its scan input,
# every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# tester drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# scan, at 40% of the shift period
set clk_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_clk -max 16.0 $clk_chains_in
set_input_delay {*}$outside_clk -min 0.0 $clk_chains_in
set_output_delay {*}$outside_clk -max 16.0 $clk_chains_out
set_output_delay {*}$outside_clk -min 0.0 $clk_chains_out
set_input_delay {*}$outside_pclk -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_pclk -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_pclk -min 0.0 [get_ports {scan_out[7]}]

# samples, descriptors and results, at the same share
set clk_inputs [get_ports {smp_data[*] smp_tag[*] smp_valid dsc_data[*] dsc_last dsc_valid res_ready}]
set clk_outputs [get_ports {smp_ready dsc_ready res_data[*] res_last res_valid}]
set_input_delay {*}$outside_clk -max 16.0 $clk_inputs
set_input_delay {*}$outside_clk -min 0.0 $clk_inputs
set_output_delay {*}$outside_clk -max 16.0 $clk_outputs
set_output_delay {*}$outside_clk -min 0.0 $clk_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside_pclk -max 16.0 $apb_inputs
set_input_delay {*}$outside_pclk -min 0.0 $apb_inputs
set_output_delay {*}$outside_pclk -max 16.0 $apb_outputs
set_output_delay {*}$outside_pclk -min 0.0 $apb_outputs

# resets
# With the synchronizers bypassed, rst_n and presetn reach the reset pins of
# their domains directly. They stay asynchronous inputs, bounded like in
# function.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# The chains never mix the clocks, and the tester runs them without a fixed
# phase, so functional paths between the domains keep only the wire bound.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
