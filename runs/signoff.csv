name,figure,value
yambio_evm,bench_narrow_path_cycles,3723
yambio_evm,bench_path_cycles,3765
yambio_evm,bench_reduction_cycles,2343
yambio_evm,cell_area_um2,1.79634e+06
yambio_evm,core_area_um2,5.7557e+06
yambio_evm,die_area_um2,5.8608e+06
yambio_evm,excepted_endpoints,8328
yambio_evm,exceptions,16
yambio_evm,hold_slack_ns,0.076894
yambio_evm,max_delays_ns,8.7
yambio_evm,period_ns,8.7
yambio_evm,power_mw,58.5832
yambio_evm,setup_slack_ns,0.211729
yambio_evm,synth_cells,112310
yambio_evm,timed_endpoints,54002
yambio_evm,wire_length_um,6.58748e+06
yambio_evm_eco_a,bench_path_cycles,3765
yambio_evm_eco_a,bench_reduction_cycles,2343
yambio_evm_eco_a,cell_area_um2,1.52127e+06
yambio_evm_eco_a,core_area_um2,5.7557e+06
yambio_evm_eco_a,die_area_um2,5.8608e+06
yambio_evm_eco_a,excepted_endpoints,7192
yambio_evm_eco_a,exceptions,16
yambio_evm_eco_a,hold_slack_ns,0.082868
yambio_evm_eco_a,max_delays_ns,8.7
yambio_evm_eco_a,period_ns,8.7
yambio_evm_eco_a,power_mw,56.6995
yambio_evm_eco_a,setup_slack_ns,0.485209
yambio_evm_eco_a,synth_cells,92812
yambio_evm_eco_a,timed_endpoints,47382
yambio_evm_eco_a,wire_length_um,5.75956e+06
yambio_evm_eco_b,bench_path_cycles,3765
yambio_evm_eco_b,bench_reduction_cycles,2343
yambio_evm_eco_b,cell_area_um2,1.52224e+06
yambio_evm_eco_b,core_area_um2,5.7557e+06
yambio_evm_eco_b,die_area_um2,5.8608e+06
yambio_evm_eco_b,excepted_endpoints,7224
yambio_evm_eco_b,exceptions,16
yambio_evm_eco_b,hold_slack_ns,0.082868
yambio_evm_eco_b,max_delays_ns,8.7
yambio_evm_eco_b,period_ns,8.7
yambio_evm_eco_b,power_mw,56.7494
yambio_evm_eco_b,setup_slack_ns,0.48521
yambio_evm_eco_b,synth_cells,92840
yambio_evm_eco_b,timed_endpoints,47454
yambio_evm_eco_b,wire_length_um,5.77067e+06
