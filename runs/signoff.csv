name,figure,value
mynah_ntx,bench_cycles_per_message,2
mynah_ntx,bench_uncontended_commit_latency_cycles,8
mynah_ntx,bench_workload_end_ns,2481.1
mynah_ntx,bench_workload_start_ns,299.5
mynah_ntx,cell_area_um2,11266.2
mynah_ntx,core_area_um2,34577.9
mynah_ntx,die_area_um2,35660.3
mynah_ntx,excepted_endpoints,36
mynah_ntx,exceptions,7
mynah_ntx,hold_slack_ns,0.011253
mynah_ntx,max_delays_ns,0.909
mynah_ntx,period_ns,0.909
mynah_ntx,power_mw,80.2478
mynah_ntx,setup_slack_ns,0.062085
mynah_ntx,synth_cells,58762
mynah_ntx,timed_endpoints,72350
mynah_ntx,wire_length_um,879752
mynah_ntx_revb,bench_cycles_per_message,2
mynah_ntx_revb,bench_uncontended_commit_latency_cycles,8
mynah_ntx_revb,bench_workload_end_ns,2481.1
mynah_ntx_revb,bench_workload_start_ns,299.5
mynah_ntx_revb,cell_area_um2,12099
mynah_ntx_revb,core_area_um2,34577.9
mynah_ntx_revb,die_area_um2,35660.3
mynah_ntx_revb,excepted_endpoints,36
mynah_ntx_revb,exceptions,7
mynah_ntx_revb,hold_slack_ns,0.015157
mynah_ntx_revb,max_delays_ns,0.909
mynah_ntx_revb,period_ns,0.909
mynah_ntx_revb,power_mw,85.2425
mynah_ntx_revb,setup_slack_ns,0.065094
mynah_ntx_revb,synth_cells,63040
mynah_ntx_revb,timed_endpoints,72528
mynah_ntx_revb,wire_length_um,962614
mynah_ntx_revb1,bench_cycles_per_message,2
mynah_ntx_revb1,bench_uncontended_commit_latency_cycles,8
mynah_ntx_revb1,bench_workload_end_ns,2481.1
mynah_ntx_revb1,bench_workload_start_ns,299.5
mynah_ntx_revb1,cell_area_um2,12099
mynah_ntx_revb1,core_area_um2,34577.9
mynah_ntx_revb1,die_area_um2,35660.3
mynah_ntx_revb1,excepted_endpoints,36
mynah_ntx_revb1,exceptions,7
mynah_ntx_revb1,hold_slack_ns,0.015157
mynah_ntx_revb1,max_delays_ns,0.909
mynah_ntx_revb1,period_ns,0.909
mynah_ntx_revb1,power_mw,85.25
mynah_ntx_revb1,setup_slack_ns,0.065094
mynah_ntx_revb1,synth_cells,62575
mynah_ntx_revb1,timed_endpoints,72528
mynah_ntx_revb1,wire_length_um,962670
mynah_ntx_revb_1200,bench_cycles_per_message,2
mynah_ntx_revb_1200,bench_uncontended_commit_latency_cycles,8
mynah_ntx_revb_1200,bench_workload_end_ns,2273.7
mynah_ntx_revb_1200,bench_workload_start_ns,274.5
mynah_ntx_revb_1200,cell_area_um2,12120.1
mynah_ntx_revb_1200,core_area_um2,34577.9
mynah_ntx_revb_1200,die_area_um2,35660.3
mynah_ntx_revb_1200,excepted_endpoints,36
mynah_ntx_revb_1200,exceptions,7
mynah_ntx_revb_1200,hold_slack_ns,0.012103
mynah_ntx_revb_1200,max_delays_ns,0.833
mynah_ntx_revb_1200,period_ns,0.833
mynah_ntx_revb_1200,power_mw,90.9972
mynah_ntx_revb_1200,setup_slack_ns,0.047191
mynah_ntx_revb_1200,synth_cells,62600
mynah_ntx_revb_1200,timed_endpoints,72928
mynah_ntx_revb_1200,wire_length_um,971160
mynah_ntx_s8,bench_cycles_per_message,2
mynah_ntx_s8,bench_uncontended_commit_latency_cycles,8
mynah_ntx_s8,bench_workload_end_ns,2481.1
mynah_ntx_s8,bench_workload_start_ns,299.5
mynah_ntx_s8,cell_area_um2,12574.5
mynah_ntx_s8,core_area_um2,37160
mynah_ntx_s8,die_area_um2,38255.9
mynah_ntx_s8,excepted_endpoints,36
mynah_ntx_s8,exceptions,7
mynah_ntx_s8,hold_slack_ns,0.015027
mynah_ntx_s8,max_delays_ns,0.909
mynah_ntx_s8,period_ns,0.909
mynah_ntx_s8,power_mw,86.2367
mynah_ntx_s8,setup_slack_ns,0.030356
mynah_ntx_s8,synth_cells,66091
mynah_ntx_s8,timed_endpoints,75808
mynah_ntx_s8,wire_length_um,949189
