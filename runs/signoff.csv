name,figure,value
yambio_evm,bench_path_cycles,3765
yambio_evm,bench_reduction_cycles,2343
yambio_evm,cell_area_um2,1.49384e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,6562
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.089934
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,56.4911
yambio_evm,setup_slack_ns,0.09651
yambio_evm,synth_cells,91240
yambio_evm,timed_endpoints,45414
yambio_evm,wire_length_um,5.80444e+06
yambio_evm_eco_a,bench_path_cycles,3765
yambio_evm_eco_a,bench_reduction_cycles,2343
yambio_evm_eco_a,cell_area_um2,1.49417e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,6566
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.089934
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,56.5095
yambio_evm_eco_a,setup_slack_ns,0.09651
yambio_evm_eco_a,synth_cells,91257
yambio_evm_eco_a,timed_endpoints,45426
yambio_evm_eco_a,wire_length_um,5.81132e+06
yambio_evm_eco_b,bench_path_cycles,3765
yambio_evm_eco_b,bench_reduction_cycles,2343
yambio_evm_eco_b,cell_area_um2,1.49511e+06
yambio_evm_eco_b,core_area_um2,5.7557e+06
yambio_evm_eco_b,die_area_um2,5.8608e+06
yambio_evm_eco_b,excepted_endpoints,6598
yambio_evm_eco_b,exceptions,16
yambio_evm_eco_b,hold_slack_ns,0.089934
yambio_evm_eco_b,max_delays_ns,8.7
yambio_evm_eco_b,period_ns,8.7
yambio_evm_eco_b,power_mw,56.5603
yambio_evm_eco_b,setup_slack_ns,0.09651
yambio_evm_eco_b,synth_cells,91284
yambio_evm_eco_b,timed_endpoints,45498
yambio_evm_eco_b,wire_length_um,5.82092e+06
yambio_evm_eco_c,bench_path_cycles,3765
yambio_evm_eco_c,bench_reduction_cycles,2343
yambio_evm_eco_c,cell_area_um2,1.49511e+06
yambio_evm_eco_c,core_area_um2,5.7557e+06
yambio_evm_eco_c,die_area_um2,5.8608e+06
yambio_evm_eco_c,excepted_endpoints,6598
yambio_evm_eco_c,exceptions,16
yambio_evm_eco_c,hold_slack_ns,0.089934
yambio_evm_eco_c,max_delays_ns,8.7
yambio_evm_eco_c,period_ns,8.7
yambio_evm_eco_c,power_mw,56.5606
yambio_evm_eco_c,setup_slack_ns,0.09651
yambio_evm_eco_c,synth_cells,91271
yambio_evm_eco_c,timed_endpoints,45498
yambio_evm_eco_c,wire_length_um,5.82106e+06
