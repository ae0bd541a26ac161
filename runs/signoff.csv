name,figure,value
fde,bench_latency_cycles,3209
fde,bench_latency_spread_cycles,0
fde,bench_samples_per_cycle,1
fde,cell_area_um2,20855.4
fde,core_area_um2,50424.2
fde,die_area_um2,53538.5
fde,die_aspect,2.5
fde,excepted_endpoints,2936
fde,exceptions,10
fde,hold_slack_ns,0.005833
fde,max_delays_ns,10.909
fde,period_ns,0.909
fde,power_mw,191.99
fde,setup_slack_ns,0.010884
fde,synth_cells,137506
fde,timed_endpoints,84948
fde,wire_length_um,670190
fde-c,bench_latency_cycles,3209
fde-c,bench_latency_spread_cycles,0
fde-c,bench_samples_per_cycle,1
fde-c,cell_area_um2,20855.4
fde-c,core_area_um2,50424.2
fde-c,die_area_um2,53538.5
fde-c,die_aspect,2.5
fde-c,excepted_endpoints,2936
fde-c,exceptions,10
fde-c,hold_slack_ns,0.005833
fde-c,max_delays_ns,10.833
fde-c,period_ns,0.833
fde-c,power_mw,202.976
fde-c,setup_slack_ns,0.004511
fde-c,synth_cells,145865
fde-c,timed_endpoints,84948
fde-c,wire_length_um,670190
fde-eco,bench_latency_cycles,3209
fde-eco,bench_latency_spread_cycles,0
fde-eco,bench_samples_per_cycle,1
fde-eco,cell_area_um2,20855.4
fde-eco,core_area_um2,50424.2
fde-eco,die_area_um2,53538.5
fde-eco,die_aspect,2.5
fde-eco,excepted_endpoints,2936
fde-eco,exceptions,10
fde-eco,hold_slack_ns,0.005833
fde-eco,max_delays_ns,10.877
fde-eco,period_ns,0.877
fde-eco,power_mw,196.377
fde-eco,setup_slack_ns,0.005013
fde-eco,synth_cells,145865
fde-eco,timed_endpoints,84948
fde-eco,wire_length_um,670190
