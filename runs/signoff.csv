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
rae_r14,bench_atomic_mops,1099.8
rae_r14,bench_hit_latency_cycles,11
rae_r14,bench_other_line_rate_mops,550.1
rae_r14,bench_other_line_rate_per_cycle,0.5
rae_r14,cell_area_um2,8973.09
rae_r14,core_area_um2,34132.1
rae_r14,die_area_um2,218059
rae_r14,excepted_endpoints,14247
rae_r14,exceptions,11
rae_r14,hold_slack_ns,0.001893
rae_r14,max_delays_ns,0.909
rae_r14,period_ns,0.909
rae_r14,power_mw,285.882
rae_r14,setup_slack_ns,0
rae_r14,synth_cells,35871
rae_r14,timed_endpoints,54112
rae_r14,wire_length_um,1.77831e+06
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
rae_slice_r14,bench_atomic_mops,1099.8
rae_slice_r14,bench_hit_latency_cycles,11
rae_slice_r14,bench_other_line_rate_mops,550.1
rae_slice_r14,bench_other_line_rate_per_cycle,0.5
rae_slice_r14,cell_area_um2,13317.4
rae_slice_r14,core_area_um2,27264.8
rae_slice_r14,die_area_um2,28001.1
rae_slice_r14,excepted_endpoints,0
rae_slice_r14,exceptions,2
rae_slice_r14,hold_slack_ns,0.003457
rae_slice_r14,period_ns,0.909
rae_slice_r14,power_mw,45.0836
rae_slice_r14,setup_slack_ns,0.093147
rae_slice_r14,synth_cells,78437
rae_slice_r14,timed_endpoints,81492
rae_slice_r14,wire_length_um,741078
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
