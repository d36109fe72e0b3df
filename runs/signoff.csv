name,figure,value
mdet_part,bench_latency_cycles,480
mdet_part,bench_steady_end_ns,1126.96
mdet_part,bench_steady_start_ns,387.469
mdet_part,bench_subcarriers_per_cycle,0.5039
mdet_part,cell_area_um2,21618.9
mdet_part,core_area_um2,49632.3
mdet_part,die_area_um2,50658
mdet_part,excepted_endpoints,0
mdet_part,exceptions,5
mdet_part,hold_slack_ns,0.007757
mdet_part,period_ns,0.709
mdet_part,power_mw,157.687
mdet_part,setup_slack_ns,0.009942
mdet_part,synth_cells,126446
mdet_part,timed_endpoints,139969
mdet_part,wire_length_um,1.12908e+06
shrike_mdet,bench_latency_cycles,480
shrike_mdet,bench_steady_end_ns,1126.96
shrike_mdet,bench_steady_start_ns,387.469
shrike_mdet,bench_subcarriers_per_cycle,0.5039
shrike_mdet,cell_area_um2,6406.2
shrike_mdet,core_area_um2,245814
shrike_mdet,die_area_um2,245814
shrike_mdet,excepted_endpoints,296
shrike_mdet,exceptions,25
shrike_mdet,hold_slack_ns,0.004124
shrike_mdet,latency_spread_cycles,0
shrike_mdet,max_delays_ns,2.127
shrike_mdet,period_ns,0.709
shrike_mdet,power_mw,678.844
shrike_mdet,setup_slack_ns,0.021651
shrike_mdet,synth_cells,24696
shrike_mdet,timed_endpoints,71441
shrike_mdet,wire_length_um,519436
