name,figure,value
caltrg,bench_energy_latency_cycles,11
caltrg,bench_event_interval_cycles,48
caltrg,bench_idle_end_ns,73178.1
caltrg,bench_idle_start_ns,35363.7
caltrg,bench_trigger_latency_cycles,53
caltrg,bench_workload_end_ns,75803.3
caltrg,bench_workload_start_ns,34622
caltrg,cell_area_um2,654581
caltrg,core_area_um2,1.49704e+06
caltrg,die_area_um2,1.55209e+06
caltrg,excepted_endpoints,8
caltrg,exceptions,8
caltrg,hold_slack_ns,0.099372
caltrg,max_delays_ns,21.8181
caltrg,period_ns,7.2727
caltrg,power_mw,50.9429
caltrg,setup_slack_ns,0.637918
caltrg,synth_cells,41763
caltrg,timed_endpoints,15494
caltrg,wire_length_um,2.04786e+06
caltrg_metal,bench_energy_latency_cycles,11
caltrg_metal,bench_event_interval_cycles,48
caltrg_metal,bench_idle_end_ns,73178.1
caltrg_metal,bench_idle_start_ns,35363.7
caltrg_metal,bench_trigger_latency_cycles,53
caltrg_metal,bench_workload_end_ns,75803.3
caltrg_metal,bench_workload_start_ns,34622
caltrg_metal,cell_area_um2,644056
caltrg_metal,core_area_um2,1.49704e+06
caltrg_metal,die_area_um2,1.55209e+06
caltrg_metal,excepted_endpoints,10
caltrg_metal,exceptions,8
caltrg_metal,hold_slack_ns,0.082566
caltrg_metal,max_delays_ns,21.8181
caltrg_metal,period_ns,7.2727
caltrg_metal,power_mw,50.785
caltrg_metal,setup_slack_ns,0.713527
caltrg_metal,synth_cells,41708
caltrg_metal,timed_endpoints,15491
caltrg_metal,wire_length_um,1.99915e+06
