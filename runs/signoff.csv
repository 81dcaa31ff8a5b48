name,figure,value
lgt_part,bench_latency_cycles,8
lgt_part,bench_rebuild_cycles,80
lgt_part,bench_rows_per_kcycle,1000
lgt_part,cell_area_um2,2657.8
lgt_part,core_area_um2,6576.75
lgt_part,die_area_um2,6613.49
lgt_part,excepted_endpoints,0
lgt_part,exceptions,2
lgt_part,hold_slack_ns,0.007458
lgt_part,period_ns,0.6667
lgt_part,power_mw,26.1136
lgt_part,setup_slack_ns,0.010476
lgt_part,synth_cells,12872
lgt_part,timed_endpoints,15142
lgt_part,wire_length_um,149906
lgt_part_1g6,bench_latency_cycles,8
lgt_part_1g6,bench_rebuild_cycles,80
lgt_part_1g6,bench_rows_per_kcycle,1000
lgt_part_1g6,cell_area_um2,2621.31
lgt_part_1g6,core_area_um2,6576.75
lgt_part_1g6,die_area_um2,6613.49
lgt_part_1g6,excepted_endpoints,0
lgt_part_1g6,exceptions,2
lgt_part_1g6,hold_slack_ns,0.010175
lgt_part_1g6,period_ns,0.625
lgt_part_1g6,power_mw,27.7649
lgt_part_1g6,setup_slack_ns,0.016904
lgt_part_1g6,synth_cells,13078
lgt_part_1g6,timed_endpoints,15174
lgt_part_1g6,wire_length_um,151663
lgt_part_1g6_lp,bench_latency_cycles,8
lgt_part_1g6_lp,bench_rebuild_cycles,80
lgt_part_1g6_lp,bench_rows_per_kcycle,1000
lgt_part_1g6_lp,cell_area_um2,2524.41
lgt_part_1g6_lp,core_area_um2,6576.75
lgt_part_1g6_lp,die_area_um2,6613.49
lgt_part_1g6_lp,excepted_endpoints,0
lgt_part_1g6_lp,exceptions,2
lgt_part_1g6_lp,hold_slack_ns,0.011402
lgt_part_1g6_lp,period_ns,0.625
lgt_part_1g6_lp,power_mw,26.0195
lgt_part_1g6_lp,setup_slack_ns,0.016111
lgt_part_1g6_lp,synth_cells,13081
lgt_part_1g6_lp,timed_endpoints,15174
lgt_part_1g6_lp,wire_length_um,148869
lgt_tile,bench_latency_cycles,8
lgt_tile,bench_rebuild_cycles,80
lgt_tile,bench_rows_per_kcycle,1000
lgt_tile,cell_area_um2,2414.84
lgt_tile,core_area_um2,63160.1
lgt_tile,die_area_um2,63493.4
lgt_tile,excepted_endpoints,712
lgt_tile,exceptions,18
lgt_tile,hold_slack_ns,0.007776
lgt_tile,max_delays_ns,6.6667
lgt_tile,period_ns,0.6667
lgt_tile,power_mw,220.74
lgt_tile,setup_slack_ns,0.010608
lgt_tile,synth_cells,9008
lgt_tile,timed_endpoints,19882
lgt_tile,wire_length_um,127298
lgt_tile-saturated,bench_latency_cycles,8
lgt_tile-saturated,bench_rebuild_cycles,80
lgt_tile-saturated,bench_rows_per_kcycle,1000
lgt_tile-saturated,cell_area_um2,2437.11
lgt_tile-saturated,core_area_um2,63160.1
lgt_tile-saturated,die_area_um2,63493.4
lgt_tile-saturated,excepted_endpoints,716
lgt_tile-saturated,exceptions,18
lgt_tile-saturated,hold_slack_ns,0.007618
lgt_tile-saturated,max_delays_ns,6.6667
lgt_tile-saturated,period_ns,0.6667
lgt_tile-saturated,power_mw,220.873
lgt_tile-saturated,setup_slack_ns,0.011957
lgt_tile-saturated,synth_cells,8981
lgt_tile-saturated,timed_endpoints,19894
lgt_tile-saturated,wire_length_um,128459
lgt_tile_1g6,bench_latency_cycles,8
lgt_tile_1g6,bench_rebuild_cycles,80
lgt_tile_1g6,bench_rows_per_kcycle,1000
lgt_tile_1g6,cell_area_um2,2510.01
lgt_tile_1g6,core_area_um2,63160.1
lgt_tile_1g6,die_area_um2,63493.4
lgt_tile_1g6,excepted_endpoints,716
lgt_tile_1g6,exceptions,18
lgt_tile_1g6,hold_slack_ns,0.008098
lgt_tile_1g6,max_delays_ns,6.625
lgt_tile_1g6,period_ns,0.625
lgt_tile_1g6,power_mw,234.984
lgt_tile_1g6,setup_slack_ns,0.024432
lgt_tile_1g6,synth_cells,9095
lgt_tile_1g6,timed_endpoints,19950
lgt_tile_1g6,wire_length_um,128706
lgt_tile_1g6-metal,bench_latency_cycles,8
lgt_tile_1g6-metal,bench_rebuild_cycles,80
lgt_tile_1g6-metal,bench_rows_per_kcycle,1000
lgt_tile_1g6-metal,cell_area_um2,2510.01
lgt_tile_1g6-metal,core_area_um2,63160.1
lgt_tile_1g6-metal,die_area_um2,63493.4
lgt_tile_1g6-metal,excepted_endpoints,716
lgt_tile_1g6-metal,exceptions,18
lgt_tile_1g6-metal,hold_slack_ns,0.008098
lgt_tile_1g6-metal,max_delays_ns,6.625
lgt_tile_1g6-metal,period_ns,0.625
lgt_tile_1g6-metal,power_mw,234.984
lgt_tile_1g6-metal,setup_slack_ns,0.024433
lgt_tile_1g6-metal,synth_cells,9081
lgt_tile_1g6-metal,timed_endpoints,19952
lgt_tile_1g6-metal,wire_length_um,128845
lgt_tile_1g6_lp,bench_latency_cycles,8
lgt_tile_1g6_lp,bench_rebuild_cycles,80
lgt_tile_1g6_lp,bench_rows_per_kcycle,1000
lgt_tile_1g6_lp,cell_area_um2,2523.07
lgt_tile_1g6_lp,core_area_um2,63160.1
lgt_tile_1g6_lp,die_area_um2,63493.4
lgt_tile_1g6_lp,excepted_endpoints,716
lgt_tile_1g6_lp,exceptions,18
lgt_tile_1g6_lp,hold_slack_ns,0.008725
lgt_tile_1g6_lp,max_delays_ns,6.625
lgt_tile_1g6_lp,period_ns,0.625
lgt_tile_1g6_lp,power_mw,221.053
lgt_tile_1g6_lp,setup_slack_ns,0.019849
lgt_tile_1g6_lp,synth_cells,9085
lgt_tile_1g6_lp,timed_endpoints,19950
lgt_tile_1g6_lp,wire_length_um,128858
lgt_tile_1g6_lp-metal,bench_latency_cycles,8
lgt_tile_1g6_lp-metal,bench_rebuild_cycles,80
lgt_tile_1g6_lp-metal,bench_rows_per_kcycle,1000
lgt_tile_1g6_lp-metal,cell_area_um2,2523.07
lgt_tile_1g6_lp-metal,core_area_um2,63160.1
lgt_tile_1g6_lp-metal,die_area_um2,63493.4
lgt_tile_1g6_lp-metal,excepted_endpoints,716
lgt_tile_1g6_lp-metal,exceptions,18
lgt_tile_1g6_lp-metal,hold_slack_ns,0.008725
lgt_tile_1g6_lp-metal,max_delays_ns,6.625
lgt_tile_1g6_lp-metal,period_ns,0.625
lgt_tile_1g6_lp-metal,power_mw,221.053
lgt_tile_1g6_lp-metal,setup_slack_ns,0.019849
lgt_tile_1g6_lp-metal,synth_cells,9149
lgt_tile_1g6_lp-metal,timed_endpoints,19952
lgt_tile_1g6_lp-metal,wire_length_um,128984
