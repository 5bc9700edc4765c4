# clocks
create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# test_mode is 0 in function, so the resets pass their synchronizers and
# the bypass for scan is not timed.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en at 0. The flow leaves it free so that the shift
# paths through the scan inputs of the flops get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# samples
set sample_inputs [get_ports {smp_data[*] smp_tag[*] smp_valid}]
set_input_delay {*}$outside_clk -max 3.5 $sample_inputs
set_input_delay {*}$outside_clk -min 0.0 $sample_inputs
set_output_delay {*}$outside_clk -max 3.5 [get_ports smp_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports smp_ready]

# descriptors
set descriptor_inputs [get_ports {dsc_data[*] dsc_last dsc_valid}]
set_input_delay {*}$outside_clk -max 4.3 $descriptor_inputs
set_input_delay {*}$outside_clk -min 0.0 $descriptor_inputs
set_output_delay {*}$outside_clk -max 4.3 [get_ports dsc_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports dsc_ready]

# results
set result_outputs [get_ports {res_data[*] res_last res_valid}]
set_output_delay {*}$outside_clk -max 3.9 $result_outputs
set_output_delay {*}$outside_clk -min 0.0 $result_outputs
set_input_delay {*}$outside_clk -max 3.9 [get_ports res_ready]
set_input_delay {*}$outside_clk -min 0.0 [get_ports res_ready]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside_pclk -max 9.0 $apb_inputs
set_input_delay {*}$outside_pclk -min 0.0 $apb_inputs
set_output_delay {*}$outside_pclk -max 9.0 $apb_outputs
set_output_delay {*}$outside_pclk -min 0.0 $apb_outputs

# scan, at 40% of the period of each chain's clock
set clk_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_clk -max 3.48 $clk_chains_in
set_input_delay {*}$outside_clk -min 0.0 $clk_chains_in
set_output_delay {*}$outside_clk -max 3.48 $clk_chains_out
set_output_delay {*}$outside_clk -min 0.0 $clk_chains_out
set_input_delay {*}$outside_pclk -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_pclk -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_pclk -min 0.0 [get_ports {scan_out[7]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside_clk -max 3.48 [get_ports scan_en]
  set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_en]
}

# resets
# rst_n and presetn are asserted asynchronously and released through a reset
# synchronizer, so only their wire to the synchronizers is bounded. Synthesis
# times them as inputs of their own clocks instead, because it infers no clock
# gate whose enable depends on a flop cleared from an untimed input.
if {[info exists ::env(SDC_STAGE)] && $::env(SDC_STAGE) eq "synthesis"} {
  set_input_delay {*}$outside_clk 0.0 [get_ports {rst_n test_mode}]
  set_input_delay {*}$outside_pclk 0.0 [get_ports presetn]
} else {
  set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# crossings between clk and pclk
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or
# data held until a synchronized handshake, so only its wire delay is bounded,
# to one clk period.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
