name,figure,value
npml,bench_adapt_gsps,4
npml,bench_cycles,20582
npml,bench_update_latency_cycles,10
npml,bench_workload_end_ns,20568.5
npml,bench_workload_start_ns,568.5
npml,cell_area_um2,7384.78
npml,core_area_um2,18181.3
npml,die_area_um2,18777
npml,excepted_endpoints,14630
npml,exceptions,10
npml,hold_slack_ns,0.009315
npml,max_delays_ns,1
npml,period_ns,1
npml,power_mw,29.4982
npml,setup_slack_ns,0.042325
npml,synth_cells,46485
npml,timed_endpoints,22242
npml,wire_length_um,420334
npml_eco1,bench_adapt_gsps,4
npml_eco1,bench_cycles,20582
npml_eco1,bench_max_wait_edges,11
npml_eco1,bench_pclk_ratio,10
npml_eco1,bench_powerup_wait_edges,0
npml_eco1,bench_update_latency_cycles,10
npml_eco1,bench_workload_end_ns,20568.5
npml_eco1,bench_workload_start_ns,568.5
npml_eco1,cell_area_um2,7397.18
npml_eco1,core_area_um2,18181.3
npml_eco1,die_area_um2,18777
npml_eco1,excepted_endpoints,14622
npml_eco1,exceptions,10
npml_eco1,hold_slack_ns,0.009346
npml_eco1,max_delays_ns,1
npml_eco1,period_ns,1
npml_eco1,power_mw,30.4267
npml_eco1,setup_slack_ns,0.041836
npml_eco1,synth_cells,46758
npml_eco1,timed_endpoints,22246
npml_eco1,wire_length_um,428252
npml_eco2,bench_adapt_gsps,4
npml_eco2,bench_cycles,20582
npml_eco2,bench_max_wait_edges,11
npml_eco2,bench_pclk_ratio,10
npml_eco2,bench_powerup_wait_edges,0
npml_eco2,bench_update_latency_cycles,10
npml_eco2,bench_workload_end_ns,20568.5
npml_eco2,bench_workload_start_ns,568.5
npml_eco2,cell_area_um2,7406.67
npml_eco2,core_area_um2,18181.3
npml_eco2,die_area_um2,18777
npml_eco2,excepted_endpoints,14648
npml_eco2,exceptions,10
npml_eco2,hold_slack_ns,0.009869
npml_eco2,max_delays_ns,1
npml_eco2,period_ns,1
npml_eco2,power_mw,35.5719
npml_eco2,setup_slack_ns,0.041637
npml_eco2,synth_cells,46517
npml_eco2,timed_endpoints,22284
npml_eco2,wire_length_um,429338
npml_eco3,bench_adapt_gsps,4
npml_eco3,bench_cycles,20582
npml_eco3,bench_max_wait_edges,11
npml_eco3,bench_pclk_ratio,10
npml_eco3,bench_powerup_wait_edges,0
npml_eco3,bench_update_latency_cycles,10
npml_eco3,bench_workload_end_ns,20568.5
npml_eco3,bench_workload_start_ns,568.5
npml_eco3,cell_area_um2,7405.94
npml_eco3,core_area_um2,18181.3
npml_eco3,die_area_um2,18777
npml_eco3,excepted_endpoints,14624
npml_eco3,exceptions,10
npml_eco3,hold_slack_ns,0.009352
npml_eco3,max_delays_ns,1
npml_eco3,period_ns,1
npml_eco3,power_mw,30.4588
npml_eco3,setup_slack_ns,0.044828
npml_eco3,synth_cells,46378
npml_eco3,timed_endpoints,22320
npml_eco3,wire_length_um,430061
