name,figure,value
mdet_part,bench_latency_cycles,480
mdet_part,bench_steady_end_ns,1126.96
mdet_part,bench_steady_start_ns,387.469
mdet_part,bench_subcarriers_per_cycle,0.5039
mdet_part,cell_area_um2,21835.9
mdet_part,core_area_um2,49632.3
mdet_part,die_area_um2,50658
mdet_part,excepted_endpoints,0
mdet_part,exceptions,5
mdet_part,hold_slack_ns,0.011809
mdet_part,period_ns,0.709
mdet_part,power_mw,132.117
mdet_part,setup_slack_ns,0.004856
mdet_part,synth_cells,127107
mdet_part,timed_endpoints,140347
mdet_part,wire_length_um,1.14801e+06
shrike_mdet,bench_latency_cycles,480
shrike_mdet,bench_steady_end_ns,1126.96
shrike_mdet,bench_steady_start_ns,387.469
shrike_mdet,bench_subcarriers_per_cycle,0.5039
shrike_mdet,cell_area_um2,6307.22
shrike_mdet,core_area_um2,245814
shrike_mdet,die_area_um2,245814
shrike_mdet,excepted_endpoints,296
shrike_mdet,exceptions,25
shrike_mdet,hold_slack_ns,0.004906
shrike_mdet,latency_spread_cycles,0
shrike_mdet,max_delays_ns,2.127
shrike_mdet,period_ns,0.709
shrike_mdet,power_mw,571.199
shrike_mdet,setup_slack_ns,0.022317
shrike_mdet,synth_cells,24354
shrike_mdet,timed_endpoints,71921
shrike_mdet,wire_length_um,522146
