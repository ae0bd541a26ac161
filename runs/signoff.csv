name,figure,value
fde,bench_latency_cycles,3209
fde,bench_latency_spread_cycles,0
fde,bench_samples_per_cycle,1
fde,cell_area_um2,20824.2
fde,core_area_um2,50424.2
fde,die_area_um2,53538.5
fde,die_aspect,2.5
fde,excepted_endpoints,2934
fde,exceptions,10
fde,hold_slack_ns,0.006881
fde,max_delays_ns,10.909
fde,period_ns,0.909
fde,power_mw,191.842
fde,setup_slack_ns,0.010934
fde,synth_cells,136934
fde,timed_endpoints,84944
fde,wire_length_um,675939
