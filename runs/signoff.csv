name,figure,value
npml,bench_adapt_gsps,4
npml,bench_cycles,20462
npml,bench_update_latency_cycles,10
npml,bench_workload_end_ns,20448.5
npml,bench_workload_start_ns,448.5
npml,cell_area_um2,7324.34
npml,core_area_um2,18181.3
npml,die_area_um2,18777
npml,excepted_endpoints,14620
npml,exceptions,10
npml,hold_slack_ns,0.009771
npml,max_delays_ns,1
npml,period_ns,1
npml,power_mw,30.3814
npml,setup_slack_ns,0.03735
npml,synth_cells,46405
npml,timed_endpoints,22173
npml,wire_length_um,431702
