name,figure,value
yambio_evm,bench_path_cycles,3765
yambio_evm,bench_reduction_cycles,2343
yambio_evm,cell_area_um2,1.47859e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,6508
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.066752
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,56.3234
yambio_evm,setup_slack_ns,0.262208
yambio_evm,synth_cells,90410
yambio_evm,timed_endpoints,45162
yambio_evm,wire_length_um,5.74649e+06
yambio_evm_eco_a,bench_path_cycles,3765
yambio_evm_eco_a,bench_reduction_cycles,2343
yambio_evm_eco_a,cell_area_um2,1.47898e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,6512
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.052854
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,56.3449
yambio_evm_eco_a,setup_slack_ns,0.262208
yambio_evm_eco_a,synth_cells,90427
yambio_evm_eco_a,timed_endpoints,45174
yambio_evm_eco_a,wire_length_um,5.75662e+06
yambio_evm_eco_b,bench_path_cycles,3765
yambio_evm_eco_b,bench_reduction_cycles,2343
yambio_evm_eco_b,cell_area_um2,1.48002e+06
yambio_evm_eco_b,core_area_um2,5.7557e+06
yambio_evm_eco_b,die_area_um2,5.8608e+06
yambio_evm_eco_b,excepted_endpoints,6544
yambio_evm_eco_b,exceptions,16
yambio_evm_eco_b,hold_slack_ns,0.052854
yambio_evm_eco_b,max_delays_ns,8.7
yambio_evm_eco_b,period_ns,8.7
yambio_evm_eco_b,power_mw,56.3983
yambio_evm_eco_b,setup_slack_ns,0.262207
yambio_evm_eco_b,synth_cells,90454
yambio_evm_eco_b,timed_endpoints,45246
yambio_evm_eco_b,wire_length_um,5.76438e+06
yambio_evm_eco_c,bench_path_cycles,3765
yambio_evm_eco_c,bench_reduction_cycles,2343
yambio_evm_eco_c,cell_area_um2,1.48002e+06
yambio_evm_eco_c,core_area_um2,5.7557e+06
yambio_evm_eco_c,die_area_um2,5.8608e+06
yambio_evm_eco_c,excepted_endpoints,6544
yambio_evm_eco_c,exceptions,16
yambio_evm_eco_c,hold_slack_ns,0.052854
yambio_evm_eco_c,max_delays_ns,8.7
yambio_evm_eco_c,period_ns,8.7
yambio_evm_eco_c,power_mw,56.3993
yambio_evm_eco_c,setup_slack_ns,0.262207
yambio_evm_eco_c,synth_cells,90306
yambio_evm_eco_c,timed_endpoints,45246
yambio_evm_eco_c,wire_length_um,5.76467e+06
