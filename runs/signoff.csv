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
