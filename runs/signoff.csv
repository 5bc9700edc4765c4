name,figure,value
yambio_evm,bench_path_cycles,3567
yambio_evm,cell_area_um2,1.39379e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,5970
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.082474
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,104.124
yambio_evm,setup_slack_ns,0.311947
yambio_evm,synth_cells,77558
yambio_evm,timed_endpoints,44726
yambio_evm,wire_length_um,4.74555e+06
yambio_evm_eco_a,bench_path_cycles,3723
yambio_evm_eco_a,bench_reduction_cycles,2345
yambio_evm_eco_a,cell_area_um2,1.62388e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,6080
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.093165
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,65.2976
yambio_evm_eco_a,setup_slack_ns,0.938949
yambio_evm_eco_a,synth_cells,85084
yambio_evm_eco_a,timed_endpoints,53316
yambio_evm_eco_a,wire_length_um,5.57433e+06
