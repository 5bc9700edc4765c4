name,figure,value
yambio_evm,bench_path_cycles,3765
yambio_evm,bench_reduction_cycles,2343
yambio_evm,cell_area_um2,1.52097e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,7188
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.08282
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,56.6866
yambio_evm,setup_slack_ns,0.485209
yambio_evm,synth_cells,92795
yambio_evm,timed_endpoints,47370
yambio_evm,wire_length_um,5.75745e+06
