name,figure,value
lfnst_lane,bench_pair_interval_cycles,198
lfnst_lane,bench_pair_latency_cycles,217
lfnst_lane,cell_area_um2,8737.02
lfnst_lane,core_area_um2,24935.9
lfnst_lane,die_area_um2,26346.8
lfnst_lane,excepted_endpoints,1340
lfnst_lane,exceptions,16
lfnst_lane,hold_slack_ns,0.011582
lfnst_lane,max_delays_ns,0.909
lfnst_lane,period_ns,0.909
lfnst_lane,power_mw,43.3562
lfnst_lane,setup_slack_ns,0.043239
lfnst_lane,synth_cells,50280
lfnst_lane,timed_endpoints,108273
lfnst_lane,wire_length_um,303309
