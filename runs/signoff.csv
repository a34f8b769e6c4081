name,figure,value
fhl_lane,bench_cap_latency_cycles,8
fhl_lane,bench_cycles,18392
fhl_lane,bench_dl_latency_cycles,6
fhl_lane,bench_dl_prb_per_kcycle,500
fhl_lane,bench_ul_prb_per_kcycle,546
fhl_lane,cell_area_um2,6040.6
fhl_lane,core_area_um2,32658.4
fhl_lane,die_area_um2,33463.1
fhl_lane,excepted_endpoints,8
fhl_lane,exceptions,4
fhl_lane,hold_slack_ns,0.006654
fhl_lane,max_delays_ns,1
fhl_lane,period_ns,1
fhl_lane,power_mw,64.1471
fhl_lane,setup_slack_ns,0.07157
fhl_lane,synth_cells,30677
fhl_lane,timed_endpoints,40820
fhl_lane,wire_length_um,431179
fhl_lane_1200,bench_cap_latency_cycles,8
fhl_lane_1200,bench_cycles,20010
fhl_lane_1200,bench_dl_latency_cycles,6
fhl_lane_1200,bench_dl_prb_per_kcycle,500
fhl_lane_1200,bench_ul_prb_per_kcycle,544
fhl_lane_1200,cell_area_um2,6040.6
fhl_lane_1200,core_area_um2,32658.4
fhl_lane_1200,die_area_um2,33463.1
fhl_lane_1200,excepted_endpoints,8
fhl_lane_1200,exceptions,4
fhl_lane_1200,hold_slack_ns,0.006654
fhl_lane_1200,max_delays_ns,0.833
fhl_lane_1200,period_ns,0.833
fhl_lane_1200,power_mw,76.4616
fhl_lane_1200,setup_slack_ns,0.00457
fhl_lane_1200,synth_cells,30677
fhl_lane_1200,timed_endpoints,40820
fhl_lane_1200,wire_length_um,431179
fhl_top,bench_cap_latency_cycles,8
fhl_top,bench_cycles,18392
fhl_top,bench_dl_latency_cycles,6
fhl_top,bench_dl_prb_per_kcycle,500
fhl_top,bench_ul_prb_per_kcycle,546
fhl_top,cell_area_um2,5925.31
fhl_top,core_area_um2,322408
fhl_top,die_area_um2,326874
fhl_top,excepted_endpoints,574
fhl_top,exceptions,10
fhl_top,hold_slack_ns,0.004308
fhl_top,max_delays_ns,1
fhl_top,period_ns,1
fhl_top,power_mw,532.39
fhl_top,setup_slack_ns,0.099678
fhl_top,synth_cells,23732
fhl_top,timed_endpoints,50945
fhl_top,wire_length_um,431232
fhl_top_1200,bench_cap_latency_cycles,8
fhl_top_1200,bench_cycles,20010
fhl_top_1200,bench_dl_latency_cycles,6
fhl_top_1200,bench_dl_prb_per_kcycle,500
fhl_top_1200,bench_ul_prb_per_kcycle,544
fhl_top_1200,cell_area_um2,5925.31
fhl_top_1200,core_area_um2,322408
fhl_top_1200,die_area_um2,326874
fhl_top_1200,excepted_endpoints,574
fhl_top_1200,exceptions,10
fhl_top_1200,hold_slack_ns,0.004308
fhl_top_1200,max_delays_ns,0.833
fhl_top_1200,period_ns,0.833
fhl_top_1200,power_mw,634.501
fhl_top_1200,setup_slack_ns,0.015678
fhl_top_1200,synth_cells,23732
fhl_top_1200,timed_endpoints,50945
fhl_top_1200,wire_length_um,431232
