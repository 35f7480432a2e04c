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
lfnst_lane,power_mw,57.6013
lfnst_lane,setup_slack_ns,0.043239
lfnst_lane,synth_cells,50280
lfnst_lane,timed_endpoints,108273
lfnst_lane,wire_length_um,303309
lfnst_lane_1200,bench_pair_interval_cycles,198
lfnst_lane_1200,bench_pair_latency_cycles,217
lfnst_lane_1200,cell_area_um2,8691.76
lfnst_lane_1200,core_area_um2,24945.7
lfnst_lane_1200,die_area_um2,26358.6
lfnst_lane_1200,excepted_endpoints,1428
lfnst_lane_1200,exceptions,16
lfnst_lane_1200,hold_slack_ns,0.008738
lfnst_lane_1200,max_delays_ns,0.833
lfnst_lane_1200,period_ns,0.833
lfnst_lane_1200,power_mw,60.9481
lfnst_lane_1200,setup_slack_ns,0.019743
lfnst_lane_1200,synth_cells,50391
lfnst_lane_1200,timed_endpoints,108490
lfnst_lane_1200,wire_length_um,311748
lfnst_lane_eco1,bench_pair_interval_cycles,198
lfnst_lane_eco1,bench_pair_latency_cycles,217
lfnst_lane_eco1,cell_area_um2,8776.4
lfnst_lane_eco1,core_area_um2,24945.7
lfnst_lane_eco1,die_area_um2,26358.6
lfnst_lane_eco1,excepted_endpoints,1428
lfnst_lane_eco1,exceptions,16
lfnst_lane_eco1,hold_slack_ns,0.007483
lfnst_lane_eco1,max_delays_ns,0.909
lfnst_lane_eco1,period_ns,0.909
lfnst_lane_eco1,power_mw,57.6768
lfnst_lane_eco1,setup_slack_ns,0.043307
lfnst_lane_eco1,synth_cells,50189
lfnst_lane_eco1,timed_endpoints,108475
lfnst_lane_eco1,wire_length_um,313097
lfnst_lane_eco2,bench_pair_interval_cycles,198
lfnst_lane_eco2,bench_pair_latency_cycles,217
lfnst_lane_eco2,cell_area_um2,8776.4
lfnst_lane_eco2,core_area_um2,24945.7
lfnst_lane_eco2,die_area_um2,26358.6
lfnst_lane_eco2,excepted_endpoints,1428
lfnst_lane_eco2,exceptions,16
lfnst_lane_eco2,hold_slack_ns,0.007485
lfnst_lane_eco2,max_delays_ns,0.909
lfnst_lane_eco2,period_ns,0.909
lfnst_lane_eco2,power_mw,57.6773
lfnst_lane_eco2,setup_slack_ns,0.043307
lfnst_lane_eco2,synth_cells,50090
lfnst_lane_eco2,timed_endpoints,108475
lfnst_lane_eco2,wire_length_um,313173
lfnst_lane_lp,bench_pair_interval_cycles,198
lfnst_lane_lp,bench_pair_latency_cycles,217
lfnst_lane_lp,cell_area_um2,8618.28
lfnst_lane_lp,core_area_um2,24945.7
lfnst_lane_lp,die_area_um2,26358.6
lfnst_lane_lp,excepted_endpoints,1428
lfnst_lane_lp,exceptions,16
lfnst_lane_lp,hold_slack_ns,0.011117
lfnst_lane_lp,max_delays_ns,0.909
lfnst_lane_lp,period_ns,0.909
lfnst_lane_lp,power_mw,51.6702
lfnst_lane_lp,setup_slack_ns,0.031134
lfnst_lane_lp,synth_cells,48471
lfnst_lane_lp,timed_endpoints,108530
lfnst_lane_lp,wire_length_um,306749
lfnst_lane_tall,bench_pair_interval_cycles,198
lfnst_lane_tall,bench_pair_latency_cycles,217
lfnst_lane_tall,cell_area_um2,8674.87
lfnst_lane_tall,core_area_um2,24987.2
lfnst_lane_tall,die_area_um2,26459.2
lfnst_lane_tall,excepted_endpoints,1428
lfnst_lane_tall,exceptions,16
lfnst_lane_tall,hold_slack_ns,0.0129
lfnst_lane_tall,max_delays_ns,0.909
lfnst_lane_tall,period_ns,0.909
lfnst_lane_tall,power_mw,57.5786
lfnst_lane_tall,setup_slack_ns,0.02727
lfnst_lane_tall,synth_cells,50100
lfnst_lane_tall,timed_endpoints,108490
lfnst_lane_tall,wire_length_um,330440
