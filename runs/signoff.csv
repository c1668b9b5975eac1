name,figure,value
rae,bench_atomic_mops,1099.6
rae,bench_hit_latency_cycles,11
rae,cell_area_um2,9122.85
rae,core_area_um2,34132.1
rae,die_area_um2,218059
rae,excepted_endpoints,14216
rae,exceptions,11
rae,hold_slack_ns,0.00022
rae,max_delays_ns,0.909
rae,period_ns,0.909
rae,power_mw,238.624
rae,setup_slack_ns,0
rae,synth_cells,35846
rae,timed_endpoints,53950
rae,wire_length_um,1.83078e+06
rae_eco,bench_atomic_mops,1099.6
rae_eco,bench_hit_latency_cycles,11
rae_eco,cell_area_um2,9156.68
rae_eco,core_area_um2,34132.1
rae_eco,die_area_um2,218059
rae_eco,excepted_endpoints,14256
rae_eco,exceptions,11
rae_eco,hold_slack_ns,0.000145
rae_eco,max_delays_ns,0.909
rae_eco,period_ns,0.909
rae_eco,power_mw,238.691
rae_eco,setup_slack_ns,0
rae_eco,synth_cells,35964
rae_eco,timed_endpoints,54112
rae_eco,wire_length_um,1.83498e+06
rae_recovered,bench_atomic_mops,1099.6
rae_recovered,bench_hit_latency_cycles,11
rae_recovered,cell_area_um2,9156.68
rae_recovered,core_area_um2,34132.1
rae_recovered,die_area_um2,218059
rae_recovered,excepted_endpoints,14256
rae_recovered,exceptions,11
rae_recovered,hold_slack_ns,0.000145
rae_recovered,max_delays_ns,0.909
rae_recovered,period_ns,0.909
rae_recovered,power_mw,235.933
rae_recovered,setup_slack_ns,0
rae_recovered,synth_cells,35964
rae_recovered,timed_endpoints,54112
rae_recovered,wire_length_um,1.83498e+06
rae_slice,bench_atomic_mops,1099.6
rae_slice,bench_hit_latency_cycles,11
rae_slice,cell_area_um2,9188.11
rae_slice,core_area_um2,27264.8
rae_slice,die_area_um2,28001.1
rae_slice,excepted_endpoints,0
rae_slice,exceptions,2
rae_slice,hold_slack_ns,0.003144
rae_slice,period_ns,0.909
rae_slice,power_mw,37.1478
rae_slice,setup_slack_ns,0.095311
rae_slice,synth_cells,48711
rae_slice,timed_endpoints,62668
rae_slice,wire_length_um,483934
rae_slice_recovered,bench_atomic_mops,1099.6
rae_slice_recovered,bench_hit_latency_cycles,11
rae_slice_recovered,cell_area_um2,9188.11
rae_slice_recovered,core_area_um2,27264.8
rae_slice_recovered,die_area_um2,28001.1
rae_slice_recovered,excepted_endpoints,0
rae_slice_recovered,exceptions,2
rae_slice_recovered,hold_slack_ns,0.003144
rae_slice_recovered,period_ns,0.909
rae_slice_recovered,power_mw,36.8032
rae_slice_recovered,setup_slack_ns,0.010824
rae_slice_recovered,synth_cells,48711
rae_slice_recovered,timed_endpoints,62668
rae_slice_recovered,wire_length_um,483934
