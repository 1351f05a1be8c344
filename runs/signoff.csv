name,figure,value
pcc_part,cell_area_um2,489133
pcc_part,core_area_um2,1.39736e+06
pcc_part,die_area_um2,1.41833e+06
pcc_part,excepted_endpoints,0
pcc_part,exceptions,6
pcc_part,hold_slack_ns,0.085735
pcc_part,period_ns,8.51
pcc_part,power_mw,38.5927
pcc_part,setup_slack_ns,0.010111
pcc_part,synth_cells,19980
pcc_part,timed_endpoints,18448
pcc_part,wire_length_um,1.4641e+06
pcc_part_125,cell_area_um2,492089
pcc_part_125,core_area_um2,1.39736e+06
pcc_part_125,die_area_um2,1.41833e+06
pcc_part_125,excepted_endpoints,0
pcc_part_125,exceptions,6
pcc_part_125,hold_slack_ns,0.092361
pcc_part_125,period_ns,8
pcc_part_125,power_mw,41.1911
pcc_part_125,setup_slack_ns,0.049505
pcc_part_125,synth_cells,19980
pcc_part_125,timed_endpoints,18448
pcc_part_125,wire_length_um,1.4834e+06
pcc_part_lp,cell_area_um2,466134
pcc_part_lp,core_area_um2,1.39736e+06
pcc_part_lp,die_area_um2,1.41833e+06
pcc_part_lp,excepted_endpoints,0
pcc_part_lp,exceptions,6
pcc_part_lp,hold_slack_ns,0.066607
pcc_part_lp,period_ns,8.51
pcc_part_lp,power_mw,20.7114
pcc_part_lp,setup_slack_ns,0.064786
pcc_part_lp,synth_cells,19883
pcc_part_lp,timed_endpoints,18496
pcc_part_lp,wire_length_um,1.44542e+06
pcc_top,bench_lane_load_pct,100
pcc_top,bench_result_latency_cycles,2105
pcc_top,cell_area_um2,368020
pcc_top,core_area_um2,7.43189e+06
pcc_top,die_area_um2,7.48073e+06
pcc_top,excepted_endpoints,262
pcc_top,exceptions,15
pcc_top,hold_slack_ns,0.10331
pcc_top,max_delays_ns,6
pcc_top,period_ns,8.51
pcc_top,power_mw,186.299
pcc_top,setup_slack_ns,0.458467
pcc_top,synth_cells,12857
pcc_top,timed_endpoints,12466
pcc_top,wire_length_um,1.57649e+06
pcc_top_125,bench_lane_load_pct,100
pcc_top_125,bench_result_latency_cycles,2105
pcc_top_125,cell_area_um2,373200
pcc_top_125,core_area_um2,7.43189e+06
pcc_top_125,die_area_um2,7.48073e+06
pcc_top_125,excepted_endpoints,264
pcc_top_125,exceptions,15
pcc_top_125,hold_slack_ns,0.080873
pcc_top_125,max_delays_ns,6
pcc_top_125,period_ns,8
pcc_top_125,power_mw,198.695
pcc_top_125,setup_slack_ns,0.450534
pcc_top_125,synth_cells,13465
pcc_top_125,timed_endpoints,12507
pcc_top_125,wire_length_um,1.59132e+06
pcc_top_lane_mask,bench_lane_load_pct,100
pcc_top_lane_mask,bench_result_latency_cycles,2105
pcc_top_lane_mask,cell_area_um2,369178
pcc_top_lane_mask,core_area_um2,7.43189e+06
pcc_top_lane_mask,die_area_um2,7.48073e+06
pcc_top_lane_mask,excepted_endpoints,262
pcc_top_lane_mask,exceptions,15
pcc_top_lane_mask,hold_slack_ns,0.074807
pcc_top_lane_mask,max_delays_ns,6
pcc_top_lane_mask,period_ns,8.51
pcc_top_lane_mask,power_mw,186.357
pcc_top_lane_mask,setup_slack_ns,0.465049
pcc_top_lane_mask,synth_cells,13465
pcc_top_lane_mask,timed_endpoints,12506
pcc_top_lane_mask,wire_length_um,1.5947e+06
pcc_top_lp,bench_lane_load_pct,100
pcc_top_lp,bench_result_latency_cycles,2105
pcc_top_lp,cell_area_um2,368450
pcc_top_lp,core_area_um2,7.43189e+06
pcc_top_lp,die_area_um2,7.48073e+06
pcc_top_lp,excepted_endpoints,262
pcc_top_lp,exceptions,15
pcc_top_lp,hold_slack_ns,0.082337
pcc_top_lp,max_delays_ns,6
pcc_top_lp,period_ns,8.51
pcc_top_lp,power_mw,103.693
pcc_top_lp,setup_slack_ns,0.530804
pcc_top_lp,synth_cells,13185
pcc_top_lp,timed_endpoints,12538
pcc_top_lp,wire_length_um,1.63604e+06
