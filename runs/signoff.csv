name,figure,value
yambio_evm,bench_path_cycles,3757
yambio_evm,bench_reduction_cycles,2343
yambio_evm,cell_area_um2,1.34647e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,5048
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.081336
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,54.9041
yambio_evm,setup_slack_ns,0.81329
yambio_evm,synth_cells,81816
yambio_evm,timed_endpoints,41184
yambio_evm,wire_length_um,5.03663e+06
yambio_evm_eco_a,bench_path_cycles,3757
yambio_evm_eco_a,bench_reduction_cycles,2343
yambio_evm_eco_a,cell_area_um2,1.34713e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,5052
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.051914
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,54.9264
yambio_evm_eco_a,setup_slack_ns,0.81329
yambio_evm_eco_a,synth_cells,81833
yambio_evm_eco_a,timed_endpoints,41196
yambio_evm_eco_a,wire_length_um,5.05009e+06
yambio_evm_eco_b,bench_path_cycles,3757
yambio_evm_eco_b,bench_reduction_cycles,2343
yambio_evm_eco_b,cell_area_um2,1.34835e+06
yambio_evm_eco_b,core_area_um2,5.7557e+06
yambio_evm_eco_b,die_area_um2,5.8608e+06
yambio_evm_eco_b,excepted_endpoints,5084
yambio_evm_eco_b,exceptions,16
yambio_evm_eco_b,hold_slack_ns,0.051914
yambio_evm_eco_b,max_delays_ns,8.7
yambio_evm_eco_b,period_ns,8.7
yambio_evm_eco_b,power_mw,54.977
yambio_evm_eco_b,setup_slack_ns,0.812629
yambio_evm_eco_b,synth_cells,81860
yambio_evm_eco_b,timed_endpoints,41268
yambio_evm_eco_b,wire_length_um,5.05882e+06
