name,figure,value
scu_slice,bench_sumcheck_cycles,5537
scu_slice,bench_workload_end_ns,9900.6
scu_slice,bench_workload_start_ns,4978.8
scu_slice,cell_area_um2,4756.91
scu_slice,core_area_um2,20648.8
scu_slice,die_area_um2,20929.2
scu_slice,excepted_endpoints,0
scu_slice,exceptions,3
scu_slice,hold_slack_ns,0.002222
scu_slice,period_ns,0.8889
scu_slice,power_mw,50.7191
scu_slice,setup_slack_ns,0.003966
scu_slice,synth_cells,29718
scu_slice,timed_endpoints,22261
scu_slice,wire_length_um,316785
scu_top,bench_sumcheck_cycles,5537
scu_top,bench_workload_end_ns,9900.6
scu_top,bench_workload_start_ns,4978.8
scu_top,cell_area_um2,5061.55
scu_top,core_area_um2,108984
scu_top,die_area_um2,110485
scu_top,excepted_endpoints,6470
scu_top,exceptions,23
scu_top,hold_slack_ns,0.006911
scu_top,max_delays_ns,15.8889
scu_top,period_ns,1
scu_top,power_mw,220.446
scu_top,setup_slack_ns,0.008832
scu_top,synth_cells,26465
scu_top,timed_endpoints,30709
scu_top,wire_length_um,302022
