name,figure,value
yambio_evm,bench_path_cycles,3723
yambio_evm,bench_reduction_cycles,2345
yambio_evm,cell_area_um2,1.55495e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,6076
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.084053
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,61.5121
yambio_evm,setup_slack_ns,0.466115
yambio_evm,synth_cells,85254
yambio_evm,timed_endpoints,53304
yambio_evm,wire_length_um,5.50236e+06
yambio_evm_eco_a,bench_path_cycles,3723
yambio_evm_eco_a,bench_reduction_cycles,2345
yambio_evm_eco_a,cell_area_um2,1.55536e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,6080
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.03143
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,61.5295
yambio_evm_eco_a,setup_slack_ns,0.465527
yambio_evm_eco_a,synth_cells,85273
yambio_evm_eco_a,timed_endpoints,53316
yambio_evm_eco_a,wire_length_um,5.51155e+06
yambio_evm_eco_b,bench_path_cycles,3723
yambio_evm_eco_b,bench_reduction_cycles,2345
yambio_evm_eco_b,cell_area_um2,1.55661e+06
yambio_evm_eco_b,core_area_um2,5.7557e+06
yambio_evm_eco_b,die_area_um2,5.8608e+06
yambio_evm_eco_b,excepted_endpoints,6112
yambio_evm_eco_b,exceptions,16
yambio_evm_eco_b,hold_slack_ns,0.03143
yambio_evm_eco_b,max_delays_ns,8.7
yambio_evm_eco_b,period_ns,8.7
yambio_evm_eco_b,power_mw,61.5808
yambio_evm_eco_b,setup_slack_ns,0.465526
yambio_evm_eco_b,synth_cells,85317
yambio_evm_eco_b,timed_endpoints,53388
yambio_evm_eco_b,wire_length_um,5.52647e+06
