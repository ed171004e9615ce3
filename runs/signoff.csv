name,figure,value
scu_slice,bench_sumcheck_cycles,4002
scu_slice,bench_workload_end_ns,8535.6
scu_slice,bench_workload_start_ns,4978.8
scu_slice,cell_area_um2,5474.19
scu_slice,core_area_um2,21898
scu_slice,die_area_um2,22260.4
scu_slice,excepted_endpoints,0
scu_slice,exceptions,4
scu_slice,hold_slack_ns,-0.004689
scu_slice,period_ns,0.8889
scu_slice,power_mw,48.9837
scu_slice,setup_slack_ns,-0.015762
scu_slice,synth_cells,35710
scu_slice,timed_endpoints,20662
scu_slice,wire_length_um,310140
