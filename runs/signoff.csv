name,figure,value
scu_slice,bench_sumcheck_cycles,5537
scu_slice,bench_workload_end_ns,9900.6
scu_slice,bench_workload_start_ns,4978.8
scu_slice,cell_area_um2,4734.55
scu_slice,core_area_um2,20648.8
scu_slice,die_area_um2,20929.2
scu_slice,excepted_endpoints,0
scu_slice,exceptions,4
scu_slice,hold_slack_ns,0.002119
scu_slice,period_ns,0.8889
scu_slice,power_mw,50.724
scu_slice,setup_slack_ns,0.004345
scu_slice,synth_cells,29718
scu_slice,timed_endpoints,18302
scu_slice,wire_length_um,318348
scu_top,bench_sumcheck_cycles,5537
scu_top,bench_workload_end_ns,9900.6
scu_top,bench_workload_start_ns,4978.8
scu_top,cell_area_um2,5438.27
scu_top,core_area_um2,108984
scu_top,die_area_um2,110485
scu_top,excepted_endpoints,3244
scu_top,exceptions,24
scu_top,hold_slack_ns,0.008865
scu_top,max_delays_ns,15.8889
scu_top,period_ns,1
scu_top,power_mw,224.278
scu_top,setup_slack_ns,0.010071
scu_top,synth_cells,34334
scu_top,timed_endpoints,24794
scu_top,wire_length_um,347390
